# rodeo-rfc

rodeo-rfc is the joint RFI and crosstalk canceller of one MGfast line port.
It combines the three receive ports of every FFT tone (differential mode,
common mode and a reference sensor) with per-group weights and sends one
tone to the FEQ in a fixed 8 cycles. It adapts the weights from the
slicer's decisions. The residual's covariance is accumulated over each
group of 32 tones and merged with a forgetting shift, and a solver lane
refreshes the group's weights by Cholesky factorization. The block is
hardened flat in ASAP7 as an L-shaped level, `rodeo_rfc`, at 1.125 GHz,
with ten SRAM macros.

![Routed layout of release 1.4, cells coloured by unit](doc/images/layout.png)

The picture is the routed layout of release 1.4 from run R25, drawn by
`make picture` with the supply straps above M4 hidden. Macros are pale
green. The weight unit (green) sits at the weight macros in the far end of
the long leg, the delay line's logic (yellow) beside its register files on
the notch edge and down toward the corner, and the residual (cyan), the
covariance array and accumulator (magenta), the merge (orange), the
scheduler (dark green) and the solver lane (purple) toward the corner and
the short leg. The FFT block fills the notch at the upper right (black).

## Status

Release 1.4 is **released and signed off**. Its release run R26, `make
signoff SIGNOFF_FLAGS=--release` in a clean clone of commit c706867 with an
empty build folder and the locked limits compared, built the new layout
from the sources and ended with `SIGNOFF PASS rodeo_rfc: 30 passed`, the
record check against R25 included, with the project's 13 own checks passed
in the same run ([runs/release_1_4.rst](runs/release_1_4.rst), section 5).
R26 gave the ten views of run R25 (`make signoff` at commit c105daa, whose
figures `runs/signoff.csv` records) byte for byte and every figure of
R25, so the tables below name both. `.ci/run` passed in clean clones of
commit eb999c2, which differs from c706867 in documents only, and of
commit f983294, which also drops the bridge check's instance lookup, and
of commit 1831f11, which differs from f983294 in documents only, with an
empty build folder and home (10 checks in 12, 8 and 6 minutes, the
planted-fault check among them). Sign-off read the layout from the hand-off folder,
whose views and checksums are listed in the integration notes
([doc/integration.rst](doc/integration.rst)).

The releases, each named by the commit of its release run:

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.1 | 33be55b | R17 | clock plan, hold margins |
| 1.2 | a95d166 | R21 | 50 spare groups, metal-only ECO stage |
| 1.3 | 8a60cb2 | R24 | counter clear rule, fixed in metal on release 1.2's spares |
| 1.4 | c706867 | R26 | five RTL faults mended, new layout |

Release 1.4 mends five faults of release 1.3's RTL, each with a test that
fails on release 1.3 and passes now (the record, section 1):

1. The APB bridge took a transfer whose setup phase was sampled while it
   was in reset. Nothing is decided from the pins in reset now.
2. A core reset changed the bridge's answer words while the APB side took
   them, so a read could end with a mix of value and error. The core reset
   leaves them alone now (`make bridge-hold`).
3. With two or three lanes, a skipped solve sent a waiting weight write to
   the skipped group (`make bench-lanes`).
4. A merge or solve acting after four later symbols had started used a
   later symbol's setting. The setting now travels with the data.
5. One lost decision before an index jump dropped every later decision of
   the run. The matcher now compares with the oldest eight entries in
   delay-line order (specification, section 5.1).

The changes add 650 flops and change the delay-line and covariance words,
which release 1.3's spares cannot carry in metal, so the block was laid
out again from rtl/ with the floorplan, pins and clock plan of release
1.2. The metal-only fix stage that made release 1.3 (`base/`, `eco/`,
`flow/eco_metal.tcl`, `scripts/eco_patch.py`, `eco_plan.py`,
`spare_liberty.py`, `eco_cases.sh`, `counter_rule.sh`, `tests/cases/eco*`)
stays in the tree outside the build and CI, and runs with the Makefile of
commit 43a808d.

| Figure | R24, release 1.3 | R25 (c105daa) and R26 (c706867), release 1.4 |
|---|---|---|
| Synthesized cells, registers | 50,795 (spliced), 10,760 | 52,235, 11,350 |
| Placed cells, spares among them | 56,145, 750 | 58,075, 765 |
| Setup at SS, hold at FF | +33.1 ps, +9.2 ps | +32.3 ps, +9.2 ps |
| Accumulator loop at SS (own check) | +76.2 ps | +91.5 ps |
| Wire | 479,678 um | 492,751 um |
| Power at SS, macros, leakage | 54.02 mW, 37.7, 2.16 | 55.24 mW, 37.7, 2.14 |
| Utilization of the L at the floorplan | 54.1% | 54.9% |
| Hand-off views changed | | all but the LEF, `func.sdc` and `shift.sdc` |

The targets of the specification and the results of runs R25 and R26,
which are the same, are listed below. Figures are from sign-off's own
extraction unless marked as an own check.

| Target | Specification | R25 (c105daa) and R26 (c706867) |
|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 889 ps, 27 ps uncertainty, 5% OCV | +32.3 ps |
| Hold at FF | 8 ps uncertainty | +9.2 ps |
| APB clock | 4 ns, asynchronous | met |
| Port-register skew (sign-off) | within 5% of the period | 11.0 ps of 44.45 at SS, 10.1 ps at FF |
| Port registers from their mean (own check) | 30 ps | 15.9 ps at SS, 8.1 ps at FF |
| Clock slew at registers, TT | 60 ps | 25.1 ps |
| Accumulator loop, SS (own check) | no exception | +91.5 ps |
| Static drop per rail | 2.5% | 1.16% VDD, 0.75% VSS |
| Power at SS | no limit | 55.2 mW, 37.7 mW of it in macros (estimates) |
| Tone path | fixed, at most 10 cycles | 8 cycles, asserted on every tone |
| Throughput | 100 tones per 100 offered | 100 |
| Size | about 50,000 logic cells | 51,584 logic cells, 52,235 synthesized, 58,075 placed |
| Outline | at most 50,067 um2 | 50,066.6 um2, an L of 37,550 um2 |
| Utilization of the L (own check) | 54% at the floorplan | 54.9% |
| SLVT share (own check) | at most 25% | 2.2% |
| Spare cells (own check) | a group within 30 um of every register, 1 to 2% of cells | 18.4 um, 1.32% |
| Routing | M1 to M7, M8 and M9 for power | clean |
| DRC, LVS, gate simulation, equivalence, crossings | clean | pass |
| RTL coverage, lines and branches | 90% each | 99.1% and 97.5% |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95.0% |
| Planted fault: the old counter rule | caught | caught by the bench |
| Bridge answer words under core resets (own check) | held, no mixed answer | 0 changes in 310 reset windows |
| Bench with two and three lanes (own check) | every run but `reset_apb` | pass |
| Scan (own check) | 16 chains, shift through each | 15 of 751 or 752 flops, one of 182, shift passes |
| Four-state after reset (own check) | no unknown control output | pass |
| Hand-off (own checks) | abstract inside the L, views of the checked layout | pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS |

What passes with notes, and what stays open:

- Static drop was signed off for one bump alignment. The sweep of nineteen
  other offsets (`make ir-sweep`), run D2 on release 1.4's layout beside
  R26, gave at most 2.27% of VDD and 2.10% of VSS, at (12.5, 25) um
  (integration notes, section 6). The drop between the sampled offsets was
  not computed.
- Macro timing, power and drop rest on the SRAM macros' typical views
  (sign-off's notes). The constraints derate the macros by 10%.
- Sign-off's RTL comparison rests on random cycles for 1,080 of its
  35,583 compare points (the covariance unit's products).
- The DRC deck runs on 103 of the die's 513 windows, drawn by seed, and
  leaves 127,339 markers in 15 rules that stock blocks break too. The
  kit has no antenna rules and no LVS deck, so LVS traces metal to the
  cells' pins. Fanout has no limit in the specification or the libraries.
- Two mutants of sign-off's draw survive, each changing nothing at the
  ports (specification, section 13), and the testbench's known limits are
  listed there.
- `make bridge-hold` checks that the bridge's answer words hold across the
  crossing window; it cannot show metastability itself. The request words
  into the core are held by construction (a request is taken within three
  `clk` edges of its toggle), which no check of the project's exercises at
  the real clock ratio.
- The two weight macros, far from the top of the clock tree, keep hold
  buffers at their write data (specification, section 10.4), and the FFT
  and decision inputs keep theirs, which their hold budget sets.
- A limit of the design, which no check fails on: after more than seven
  consecutive lost decisions in an unbroken run of tones, the later
  decisions of the run are dropped until idle cycles come (specification,
  section 5.1). The pending list [signoff/pending](signoff/pending) is
  empty.

The history of the runs is in [runs/runs.rst](runs/runs.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the tools are on the path, runs sign-off's lock, design,
bench, coverage, mutant and planted-fault checks, the bridge's answer-word
test and the bench with two and three lanes, the flow through legal
placement, the proof of the placed netlist against rtl/, the early
sign-off checks on the placed design, and the project's own floorplan,
SLVT and spare checks. It ends with a count of passed and failed checks,
and took 6 minutes at commit 1831f11. Where the locked limits are absent,
the lock check is not applicable.

    make signoff

rebuilds every result from the sources: synthesis, the layout, its ECO
and the hand-off views. It runs the whole sign-off of the layout with
`--record`, and then the project's own checks. A release run sets
`SIGNOFF_FLAGS=--release`, which compares the figures with
`runs/signoff.csv` and allows no pending item. From an empty build folder
the whole run takes about 40 minutes (R26 took 37, of which sign-off took
30). Stages are redone only when their inputs' content changes. The
other make targets are listed below.

| Target | Result |
|---|---|
| `synth` | synthesized netlist |
| `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow's stages |
| `eco` | hold and port-register repair on the routed database, and its GDS |
| `views` (also `all`) | the hand-off folder `build/rodeo_rfc/handoff/`: GDS, DEF, LEF cut to the L, Liberty per corner, netlist, SPEF, SDC, scan chain view and `SHA256SUMS` |
| `equivalence`, `equivalence-routed` | proof of the placed netlist and of the hand-off netlist against rtl/ |
| `early`, `bench` | sign-off's checks before routing, and the testbench runs |
| `bridge-hold`, `bench-lanes` | the bridge's answer words under core resets, and the bench with two and three lanes |
| `accum-slack`, `port-clock`, `spares`, `scan-shift`, `four-state` | own checks that `make signoff` runs, on the routed layout |
| `spare-slack` | worst slack at the registers near each spare group, and the spares' power |
| `ir-offset`, `ir-sweep` | sign-off's drop check with the bump grid moved by `IR_OFFSET`, and at every offset of the integration notes |
| `power-sources` | `signoff/power_sources.toml` from the routed DEF |
| `floorplan-tables`, `cell-breakdown`, `integration-tables`, `picture` | the tables of the specification and integration notes, and the picture above |
| `hold-record` | hold need by class and the flow's hold slack against sign-off's, for the run records |
| `tools`, `clean` | the check of the tools, and an empty build folder |

## Tools

The project needs:

- the `signoff` command, which is the project's sign-off, and its SDC
  procedures, which the constraints source;
- the synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions;
- OpenROAD-flow-scripts (`$FLOW_HOME`) and the ASAP7 kit it carries;
- OpenROAD, Yosys with its SystemVerilog reader, Verilator, KLayout and
  Python 3.

## Layout of the repository

The folders of the repository are listed below.

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `base/` | release 1.2's register bank and the checksums of release 1.2's views, the base of the metal-only fix stage at commit 43a808d |
| `tb/` | the reference model and the top-level testbench |
| `tests/` | the testbenches of the own scan-shift, four-state and bridge checks, the ECO stage's cases and the planted fault |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and the floorplan, grid, pin, scan, spare, clock, routing and ECO scripts |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, units, design review and integration notes |
| `runs/` | the table of layout runs, their records and the recorded figures |
| `eco/` | patches for metal-only fixes on release 1.2's layout: the counter fix of release 1.3 and that of trial E1, which the Makefile of commit 43a808d applies |
| `design.json`, `.ci/` | the design's description for sign-off, and the CI entry point |
