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

![Routed layout of release 1.3, cells coloured by unit](doc/images/layout.png)

The picture is the routed layout of release 1.3 from run R23, drawn by
`make picture` with the supply straps above M4 hidden. Macros are pale
green. The weight unit (green) sits at the weight macros in the far end of
the long leg, the delay line's logic (yellow) beside its register files on
the notch edge, and the residual (cyan), the covariance array and
accumulator (magenta), the merge (orange), the scheduler (dark green) and
the solver lane (purple) toward the corner and the short leg. The FFT
block fills the notch at the upper right (black).

## Status

Release 1.3 is **released and signed off**. Its release run R24, `make
signoff SIGNOFF_FLAGS=--release` in a clean clone of commit 8a60cb2 with an
empty build folder and the locked limits compared, rebuilt release 1.2's
layout from the sources, equal to it byte for byte, made the fix in metal
on its spares, and ended with `SIGNOFF PASS rodeo_rfc: 31 passed` on the
fixed layout, the record check included, with the project's 12 own checks
passed in the same run ([runs/release_1_3.rst](runs/release_1_3.rst),
section 7). R24 gave the views and every figure of run R23 (`make signoff`
at commit 40754f0, whose figures `runs/signoff.csv` records), so the tables
below name both. `.ci/run` passed in clean clones of commits c3d407d and
f5a2e0b with an empty build folder and home (10 checks, 23 and 22
minutes, the planted-fault check among them). Sign-off read the layout
from the fixed hand-off folder, whose views and checksums are listed in
the integration notes ([doc/integration.rst](doc/integration.rst)).

The releases, each named by the commit of its release run:

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.1 | 33be55b | R17 | clock plan, hold margins |
| 1.2 | a95d166 | R21 | 50 spare groups, metal-only ECO stage |
| 1.3 | 8a60cb2 | R24 | counter clear rule, fixed in metal on release 1.2's spares |

Release 1.2 cleared an error counter on a firmware write and lost an
increment of the same cycle, while the `STATUS` bit of that event stayed
set. Firmware that reads a counter and its bit and then clears both could
find the bit set and the counter at 0 for the same event. In release 1.3 a
write in the cycle of an increment leaves the counter holding the increment
(specification, section 3.3). The fix was made the way a block on the chip
takes one:

- rtl/ holds the fixed RTL. `base/rtl/` keeps release 1.2's register bank,
  from which the build rebuilds release 1.2's layout, whose views must
  equal release 1.2's checksums (`base/SHA256SUMS`).
- `eco/counter_clear.patch` is the change from the base's sources to rtl/.
  `make eco-metal` maps it onto 32 spare gates of ten groups beside the
  register bank, routes 71 nets again and leaves every cell of the base in
  its place with its master, the pins and the outline as they were.
  Sign-off's frozen check holds the fixed layout to release 1.2's DEF.
- The testbench tests the collision for every counter. The test fails on
  release 1.2's sources and passes on rtl/ (`make counter-rule`), and a
  fault that restores the old rule is caught by the bench in sign-off's
  faults check. The unfixed base fails sign-off's equivalence check
  against the fixed netlist (`make equivalence-unfixed`).
- The ECO stage was mended before use: a new register now takes the spare
  flop nearest its data source and loads, gates likewise, the stage
  repairs hold on spare buffers by itself, and the patch script no longer
  rebuilds address decodes and other rarely set nets.

| Figure | R21, release 1.2 | R23 (40754f0) and R24 (8a60cb2), release 1.3 |
|---|---|---|
| Setup at SS, hold at FF | +32.9 ps, +9.2 ps | +33.1 ps, +9.2 ps |
| Paths through the fix, setup at SS, hold at FF (the stage's timing) | none | +84.4 ps, +29.7 ps |
| Placed cells | 56,145, 750 of them spares | 56,145, 32 spares joined into the logic, 668 of 700 free (ties aside) |
| Frozen check: cells added, removed, resized, moved | none | 0, 0, 0, 0 |
| Nets routed again (frozen check) | none | 71: 32 new, the ten groups' tie nets, 29 of the base |
| Wire | 478,199 um | 479,678 um |
| Power at SS, leakage | 54.02 mW, 2.16 mW | 54.02 mW, 2.16 mW |
| Sign-off's reference netlist | 50,768 cells, new synthesis | 50,795 cells, release 1.2's synthesis with the fix spliced in |
| Hand-off views changed | all new | GDS, DEF, Liberty, netlist, SPEF; LEF, SDC and scan chain view unchanged |

The targets of the specification and the results of runs R23 and R24,
which are the same, are listed below. Figures are from sign-off's own
extraction unless marked as an own check.

| Target | Specification | R23 (40754f0) and R24 (8a60cb2) |
|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 889 ps, 27 ps uncertainty, 5% OCV | +33.1 ps |
| Hold at FF | 8 ps uncertainty | +9.2 ps |
| APB clock | 4 ns, asynchronous | met |
| Port-register skew (sign-off) | within 5% of the period | 10.9 ps of 44.45 at SS, 10.2 ps at FF |
| Port registers from their mean (own check) | 30 ps | 13.5 ps at SS, 8.4 ps at FF |
| Clock slew at registers, TT | 60 ps | 23.0 ps |
| Accumulator loop, SS (own check) | no exception | +76.2 ps |
| Static drop per rail | 2.5% | 1.01% VDD, 0.75% VSS |
| Power at SS | no limit | 54.0 mW, 37.7 mW of it in macros (estimates) |
| Tone path | fixed, at most 10 cycles | 8 cycles, asserted on every tone |
| Throughput | 100 tones per 100 offered | 100 |
| Size | about 50,000 logic cells | 50,795 in the reference netlist, 56,145 placed |
| Outline | at most 50,067 um2 | 50,066.6 um2, an L of 37,550 um2 |
| Utilization of the L (own check) | 54% at the floorplan | 54.1%, and 0.28 points of spares |
| SLVT share (own check) | at most 25% | 4.0% |
| Spare cells (own check) | a group within 30 um of every register, 1 to 2% of cells | 18.8 um, 1.34%, 32 used |
| Base layers, pins, outline against release 1.2 (frozen) | no change | 0 changes, no cell moved |
| Routing | M1 to M7, M8 and M9 for power | clean |
| DRC, LVS, gate simulation, equivalence, crossings | clean | pass |
| RTL coverage, lines and branches | 90% each | 99.0% and 97.4% |
| Mutants caught, all and control | 85% and 70% | 96.7% and 90.0% |
| Planted fault: the old counter rule | caught | caught by the bench |
| Scan (own check) | 16 chains, shift through each | 15 of 711 or 712 flops, one of 182, shift passes |
| Four-state after reset (own check) | no unknown control output | pass |
| Hand-off (own checks) | abstract inside the L, views of the checked layout | pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS |

What passes with notes, and what stays open:

- Macro timing, power and drop rest on the SRAM macros' typical views
  (sign-off's notes). The constraints derate the macros by 10%.
- Sign-off's equivalence check compares the fixed layout with release
  1.2's synthesis patched by the ECO's own script, not with a new
  synthesis of rtl/: against a new synthesis it left 47 registers of the
  residual's products undecided (run R22). The patched netlist is checked
  against the new synthesis by simulation, and `make equivalence-routed`
  proves the fixed layout's netlist equal to rtl/ with scan held off.
- Sign-off's RTL comparison rests on random cycles for 1,100 of its
  33,818 compare points.
- The DRC deck runs on 103 of the die's 513 windows, drawn by seed, and
  leaves 126,801 markers in 14 rules that stock blocks break too. The
  kit has no antenna rules and no LVS deck, so LVS traces metal to the
  cells' pins. Fanout has no limit in the specification or the libraries.
- Three mutants of sign-off's draw survive, each changing nothing at the
  ports, and two testbench limits are known (specification, section 13).
- Static drop was signed off for one bump alignment. The sweep of nineteen
  other offsets (`make ir-sweep`), run D1 on release 1.3's layout beside
  R24, gave the same table as on release 1.2's, worst 2.25% of VDD and
  2.08% of VSS at (12.5, 0) um (integration notes, section 6). The drop
  between the sampled offsets was not computed.
- The ECO stage's hold repair was tried on one genuine miss of 2.4 ps;
  a miss on a path with no pin that a fix may move stops the stage. The
  patch script takes the base net that it finds equal, not the nearest
  one, and maps onto the smallest cells, so NOR2 run out first.
- The two weight macros, far from the top of the clock tree, keep hold
  buffers at their write data (specification, section 10.4), and the FFT
  and decision inputs keep theirs, which their hold budget sets.
- Release 1.2's layout, against R17 of release 1.1, lowered setup at SS by
  5.9 ps and the accumulator loop by 27.0 ps, and the SLVT share from 7.7%
  to 4.0%; all stay met in R23 and R24, and the causes were not traced
  beyond the spare groups' effect on placement.
- A limit of the design, which no check fails on: more than seven
  consecutive lost decisions in an unbroken run of tones also drop later
  decisions until idle cycles come (specification, section 5.1). The
  pending list [signoff/pending](signoff/pending) is empty.

The history of the runs is in [runs/runs.rst](runs/runs.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the tools are on the path, runs sign-off's lock, design,
bench, coverage, mutant and planted-fault checks, the counters' collision
test on rtl/ and on release 1.2's sources, the flow of the base through
legal placement, the proof of the placed netlist against the base's
sources, the early sign-off checks on the placed design, the project's own
floorplan, SLVT and spare checks, and the ECO patch script on its small
cases. It ends with a count of passed and failed checks, and took 23
minutes at commit c3d407d and 22 at f5a2e0b. Where the locked limits are
absent, the lock check is not applicable.

    make signoff

rebuilds every result from the sources: release 1.2's layout and views,
checked against release 1.2's checksums, then the fix in metal and its
views. It runs the whole sign-off of the fixed layout with `--record`, and
then the project's own checks. A release run sets
`SIGNOFF_FLAGS=--release`, which compares the figures with
`runs/signoff.csv` and allows no pending item. From an empty build folder
it takes about an hour (R21 took 54 minutes, R23 48, R24 53).
Stages are redone only when their inputs' content changes. The other make
targets are listed below.

| Target | Result |
|---|---|
| `synth` | synthesized netlist |
| `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow's stages |
| `eco` | hold and port-register repair on the routed database, and its GDS |
| `views` (also `all`) | release 1.2's hand-off folder `build/rodeo_rfc/handoff/`: GDS, DEF, LEF cut to the L, Liberty per corner, netlist, SPEF, SDC, scan chain view and `SHA256SUMS` |
| `eco-metal` | the fix `ECO_PATCH` (default `eco/counter_clear.patch`) in metal on the spares of release 1.2's layout, with the views of release 1.3 under `build/rodeo_rfc/metal/handoff/` (integration notes, section 8) |
| `equivalence`, `equivalence-routed` | proof of the base's placed netlist against the base's sources, and of release 1.3's hand-off netlist against rtl/ |
| `equivalence-unfixed`, `counter-rule` | sign-off's equivalence check on the unfixed base, which must fail, and the counters' collision test on both sources |
| `early`, `bench` | sign-off's checks before routing, and the testbench runs |
| `accum-slack`, `port-clock`, `spares`, `scan-shift`, `four-state` | own checks that `make signoff` runs, on the fixed layout |
| `eco-cases` | the ECO patch script on its small cases, which `make ci` runs |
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
| `base/` | release 1.2's sources where they differ from `rtl/`, and the checksums of release 1.2's views |
| `tb/` | the reference model and the top-level testbench |
| `tests/` | the testbenches of the own scan-shift and four-state checks, the ECO stage's cases and the planted fault |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and the floorplan, grid, pin, scan, spare, clock, routing and ECO scripts |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, units, design review and integration notes |
| `runs/` | the table of layout runs, their records and the recorded figures |
| `eco/` | patches of the base's sources for metal-only fixes: the counter fix of release 1.3, which `make eco-metal` applies, and that of trial E1 |
| `design.json`, `.ci/` | the design's description for sign-off, and the CI entry point |
