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

![Routed layout of run R17, cells coloured by unit](doc/images/layout.png)

The picture is the routed layout of run R17 (commit 33be55b), drawn by
`make picture` with the supply straps above M4 hidden. Macros are pale
green. The weight unit (green) sits at the weight macros in the far end of
the long leg, the delay line's logic (yellow) beside its register files on
the notch edge, and the residual (cyan), the covariance array and
accumulator (magenta), the merge (orange), the scheduler (dark green) and
the solver lane (purple) toward the corner and the short leg. The FFT block
fills the notch at the upper right (black).

## Status

This is **release 1.1**, made at commit 33be55b (tag `v1.1`), and the
block is **signed off**. The release run R17, `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of 33be55b with an empty build
folder and the locked limits compared, rebuilt every result from the
sources and ended with `SIGNOFF PASS rodeo_rfc: 29 passed`, its figures
within the record of run R16, and the project's nine own checks passed in
the same run ([runs/release_1_1.rst](runs/release_1_1.rst)). Sign-off read
the layout from the hand-off folder, whose views and checksums are listed
in the integration notes ([doc/integration.rst](doc/integration.rst)).
Later commits change documents, and merge repeated procedures of the
layout scripts (7e2811a), after which a rebuild gives all nine views byte
for byte. The RTL is frozen at commit
ef0f2c9. Nothing fails, and the items below stay open as notes of what was
checked and as limits of the design.

Release 1.0 (commit 57006fd, tag `v1.0`, run R14) placed 7,901 hold
buffers, 12.7% of its cells. Release 1.1 changes the layout only, at the
same RTL, outline, limits and constraints, and removes most of them at
their causes (specification, sections 10.4, 11.6 and 12; the diagnosis,
trials and runs in [runs/r15_hold.rst](runs/r15_hold.rst)):

- Each macro is clocked ahead of its registers, from a higher level of the
  clock tree through a tap buffer, by what its inputs' 50 ps of hold needs,
  within the setup at its inputs and the hold at its read registers.
- The scan chains are stitched again after the tree is built, in the
  tree's order, so that most shift links meet hold by their own
  clock-to-output. The chains keep their flops, clocks and lengths.
- The flow's hold margins (7 ps, 4 ps in the ECO, against 10 and 3 ps)
  come from the measured correlation of the flow's hold slack with
  sign-off's at FF.
- The shift constraints' comment on the tester's strobe now states it
  exactly.

| Figure | R14, release 1.0 | R17, release 1.1 |
|---|---|---|
| Hold buffers | 7,901 | 2,059 |
| at macro inputs, scan paths, functional paths | 3,852, 2,926, 1,123 | 782, 164, 1,113 |
| Placed cells | 62,132 | 55,660 |
| Power at SS | 54.2 mW | 54.0 mW |
| of which standard cells | 16.5 mW | 16.3 mW |
| Setup at SS, hold at FF | +32.0 ps, +8.7 ps | +38.8 ps, +7.9 ps |

The hold buffers are counted by `make cell-breakdown` on R16's routed
database, whose DEF and netlist R17 rebuilt byte for byte. Power falls by
less than the buffers' share of the area suggests, since a hold buffer
toggles only with its data.

The targets of the specification and the results of run R17 are listed
below. Figures are from sign-off's own extraction unless marked as an own
check.

| Target | Specification | R17 (33be55b) |
|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 889 ps, 27 ps uncertainty, 5% OCV | +38.8 ps |
| Hold at FF | 8 ps uncertainty | +7.9 ps |
| APB clock | 4 ns, asynchronous | met |
| Port-register skew (sign-off) | within 5% of the period | 14.5 ps of 44.45 at SS, 12.0 ps at FF |
| Port registers from their mean (own check) | 30 ps | 14.5 ps at SS, 13.1 ps at FF |
| Clock slew at registers, TT | 60 ps | 24.0 ps |
| Accumulator loop, SS (own check) | no exception | +103.2 ps |
| Static drop per rail | 2.5% | 0.98% VDD, 0.75% VSS |
| Power at SS | no limit | 54.0 mW, 37.7 mW of it in macros (estimates) |
| Tone path | fixed, at most 10 cycles | 8 cycles, asserted on every tone |
| Throughput | 100 tones per 100 offered | 100 |
| Size | about 50,000 logic cells | 50,768 synthesized, 55,660 placed |
| Outline | at most 50,067 um2 | 50,066.6 um2, an L of 37,550 um2 |
| Utilization of the L (own check) | 54% at the floorplan | 54.1% |
| SLVT share (own check) | at most 25% | 7.7% |
| Routing | M1 to M7, M8 and M9 for power | clean, no overflow |
| DRC, LVS, gate simulation, equivalence, crossings | clean | pass |
| RTL coverage, lines and branches | 90% each | 99.0% and 97.4% |
| Mutants caught, all and control | 85% and 70% | 96.7% and 90.0% |
| Scan (own check) | 16 chains, shift through each | 15 of 705 or 706 flops, one of 175, shift passes |
| Four-state after reset (own check) | no unknown control output | pass |
| Hand-off (own checks) | abstract inside the L, views of the checked layout | pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS |

What passes with notes, and what stays open:

- Macro timing, power and drop rest on the SRAM macros' typical views
  (sign-off's notes). The constraints derate the macros by 10%.
- Sign-off's RTL comparison rests on random cycles for 1,100 of its 33,767
  compare points. `make equivalence-routed` proves the hand-off netlist
  equal to the RTL with scan held off.
- The DRC deck runs on 103 of the die's 513 windows, drawn by seed, and
  leaves 125,814 markers in 14 rules that stock blocks break too. The kit
  has no antenna rules and no LVS deck, so LVS traces metal to the cells'
  pins. Fanout has no limit in the specification or the libraries.
- Three mutants of sign-off's draw survive, each changing nothing at the
  ports, and two testbench limits are known (specification, section 13).
- Static drop was signed off for one bump alignment. Nineteen other
  offsets, run on the layout of release 1.0, stayed under 2.5%, worst
  2.26% of VDD (integration notes, section 6). On the layout of release
  1.1 only three of the worst were run again, at most 2.25% of VDD.
- The two weight macros, far from the top of the clock tree, keep hold
  buffers at their write data (specification, section 10.4), and the FFT
  and decision inputs keep theirs, which their hold budget sets.
- The order of the flops within each scan chain differs from release 1.0.
  The hand-off folder holds no chain listing; the order is in the routed
  netlist and in the build's listing (integration notes, section 3).
- The router reports 200 markers of 2 nm where the FFT pins end on the
  notch edge (runs R04 to R17), which sign-off's routing and DRC checks do
  not count.
- A limit of the design, which no check fails on: more than seven
  consecutive lost decisions in an unbroken run of tones also drop later
  decisions until idle cycles come (specification, section 5.1). The
  pending list [signoff/pending](signoff/pending) is empty.

The history of the runs is in [runs/runs.rst](runs/runs.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the tools are on the path, runs sign-off's lock, design,
bench, coverage and mutant checks, the flow through legal placement, the
proof of the placed netlist against the RTL, the early sign-off checks on
the placed design, and the project's own floorplan and SLVT checks. It ends
with a count of passed and failed checks and takes about 20 minutes. Where
the locked limits are absent, the lock check is not applicable.

    make signoff

rebuilds every result from the sources to the hand-off views, runs the
whole sign-off with `--record`, and then the project's own checks. A
release run sets `SIGNOFF_FLAGS=--release`, which compares the figures with
`runs/signoff.csv` and allows no pending item. From an empty build folder
it takes 45 minutes to an hour (R16 took 52 minutes, R17 44).
Stages are redone only when their inputs' content changes. The other make
targets are listed below.

| Target | Result |
|---|---|
| `synth` | synthesized netlist |
| `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow's stages |
| `eco` | hold and port-register repair on the routed database, and its GDS |
| `views` (also `all`) | hand-off folder `build/rodeo_rfc/handoff/`: GDS, DEF, LEF cut to the L, Liberty per corner, netlist, SPEF, SDC and `SHA256SUMS` |
| `equivalence`, `equivalence-routed` | proof of the placed netlist and of the hand-off netlist against the RTL |
| `early`, `bench` | sign-off's checks before routing, and the testbench runs |
| `accum-slack`, `port-clock`, `scan-shift`, `four-state` | own checks that `make signoff` runs |
| `ir-offset` | sign-off's drop check with the bump grid moved by `IR_OFFSET` |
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
| `tb/` | the reference model and the top-level testbench |
| `tests/` | the testbenches of the own scan-shift and four-state checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and the floorplan, grid, pin, scan, clock, routing and ECO scripts |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, units, design review and integration notes |
| `runs/` | the table of layout runs, their records and the recorded figures |
| `design.json`, `.ci/` | the design's description for sign-off, and the CI entry point |
