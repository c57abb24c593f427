# rodeo-rfc

rodeo-rfc is the joint RFI and crosstalk canceller of one MGfast line port.
It combines the three receive ports of every FFT tone (differential mode,
common mode and a reference sensor) with per-group weights, sends one tone to
the FEQ in a fixed 8 cycles, and adapts the weights from the slicer's
decisions: the residual's covariance is accumulated over each group of 32
tones, merged with a forgetting shift, and a solver lane refreshes the
group's weights by Cholesky factorization. The block is hardened flat in
ASAP7 as an L-shaped level, `rodeo_rfc`, at 1.125 GHz, with ten SRAM macros.

![Routed layout of run R07, cells coloured by unit](doc/images/layout.png)

The picture is the routed layout of run R07 (commit 947af6b), with the
supply straps above M4 hidden. Macros are pale green. The units are drawn
in colour: the weight unit (green) at the weight macros in the far end of
the long leg, the delay line's logic (yellow) beside its register files on
the notch edge, the residual (cyan), the covariance array and accumulator
(magenta), the merge (orange), the scheduler (dark green) and the solver
lane (purple) toward the corner and the short leg. The FFT block fills the
notch at the upper right (black).

## Status

The design is **signed off**. The latest run, R12, made by `make signoff`
at commit e776bee in the development checkout, where the locked limits are
compared, ended with `SIGNOFF PASS rodeo_rfc: 28 passed`, and the project's
nine own checks passed in the same run
([runs/r08_repeat.rst](runs/r08_repeat.rst)). Later commits change
documents and the pending list, and commit 19c4a36 moves one testbench task,
after which sign-off's bench and coverage checks passed again with the same
cycle counts and coverage. The first signed-off run was R07, made by `make signoff` in
a clean clone of commit 947af6b ([runs/r07_clock.rst](runs/r07_clock.rst)).
R08 and R11 rebuilt every result from an empty build folder on new
machines, and R09, R10 and R12 followed testbench and check changes on the
same layout. The last column's figures were read in R07 and again,
unchanged, in R08 to R12, except the drop sweep, which ran on R07's layout
alone. The RTL is complete
at full size with one solver lane and frozen at commit ef0f2c9, and the
outline is frozen at an L of 189.216 by 264.6 um (bounding box;
die_area_um2 50,067, L 37,550 um2), sized to 54.2% (specification,
section 12); the floorplan check reads 54.1%.

| Target | Specification | R06 (7d54851) | R07 to R12 (947af6b to e776bee) |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 889 ps, 27 ps uncertainty, 5% OCV | -13.1 ps on 4 endpoints | +32.0 ps |
| Hold at FF | 8 ps uncertainty | -24.4 ps on 81 endpoints | +8.7 ps |
| APB clock | 4 ns, asynchronous | met | met |
| Port-register skew (sign-off) | within 5% of the period | 38.8 ps of 44.45 | 10.5 ps of 44.45 |
| Port registers from their mean (plan, own check) | 30 ps | 37.4 ps | 13.3 ps |
| Clock slew at registers, TT | 60 ps | 85.3 ps at 63 pins | 25.1 ps |
| Accumulator loop, SS (own check) | no exception, recorded | +60.2 ps | +106.1 ps |
| Static drop per rail, bump over the delay line | 2.5% | 1.04% (VDD) | 0.99% VDD, 0.75% VSS |
| Static drop at 19 other bump offsets (sign-off's IR check on the R07 layout, `make ir-offset` of a24e55c) | 2.5% | not run | worst 2.26% VDD, 2.10% VSS |
| Power at SS | | 54.2 mW, 37.7 mW in macros | 54.2 mW, 37.7 mW in macros |
| Tone path | fixed, at most 10 cycles | 8 cycles, asserted on every tone | same RTL |
| Throughput | 100 tones per 100 offered | 100 | 100 |
| Placed cells | about 50,000 | 64,365 | 62,132 (50,768 synthesized) |
| Utilization of the L | 54% at the floorplan | 54.1% | 54.1% |
| SLVT share (own check) | at most 25% | 3.4% | 8.8% |
| Routing | M1 to M7, M8 and M9 for power | clean | clean, no overflow |
| DRC, LVS, gate simulation, equivalence, crossings | clean | pass | pass |
| RTL coverage, lines and branches | 90% each | not recorded | 99.0% and 97.4% (R12; 97.2% of branches before it) |
| Mutants caught, all and control (sign-off's draw) | sign-off's floor of 85% and 70% | not recorded | 96.7% and 90.0% |
| Scan (own check) | 16 chains | shift passes | 15 of 705 or 706 flops and one of 175, shift passes |
| Four-state after reset (own check) | no unknown control output | pass | pass |
| Hand-off abstract inside the L (own check) | notch free | not run | pass |
| Sign-off | SIGNOFF PASS | FAIL on slack and clocks | SIGNOFF PASS |

Figures are from sign-off's own extraction unless marked as an own check.

What sign-off passes with notes, and what stays open:

- Macro timing and power are estimates: the SRAM macros have typical views
  only (sign-off's notes). The specification's derate of 10% on them is in
  the constraints.
- Sign-off's RTL-to-netlist comparison rests on 20,000 random cycles for
  1,098 of its 33,767 compare points (its note). The project's
  `make equivalence-routed` proves the routed netlist after the ECO equal
  to the RTL with scan held off, and `make signoff` runs it (R09 to R12);
  `make equivalence` proves the placed netlist in CI.
- Sign-off's DRC deck runs on 103 of the die's 513 windows, drawn by seed.
  Four other draws (seeds 1 to 4) on R08's layout passed too; the windows
  they covered together were not counted.
- Three mutants of sign-off's draw survive, each changing nothing at the
  ports (specification, section 13). Two other draws (seeds 1 and 2) left
  twelve: seven are now caught by tests added for them, and five change
  nothing at the ports, one of them only because the block has one solver
  lane.
- Two limits of the testbench are known (specification, section 13). The
  test of a lane write held behind the weight unit's reads holds one write
  for about 39 cycles, so a slower lane would stop exercising the hold
  without failing. A mutant of a register without reset can get different
  verdicts from a four-state and a two-state simulator.
- The router reports 200 markers between the FFT pins and the area outside
  the polygon die (100 shorts and 100 end-of-line spacings, one of each per
  pin on the notch edge); sign-off's routing and DRC checks count none. Each
  marker is 2 nm wide and centred on the notch edge, where the pin shape
  and its wire end exactly, so the router takes the outside of the polygon
  as an obstruction touching them; no metal crosses the edge (R08's route
  report).
- Static drop is signed off for the bump alignment of the plan. Sign-off's
  IR check was also run with the bump grid moved by 19 other offsets, every
  12.5 um and every 6.25 um in x where the drop peaks, which covers mirrored
  instances: all under 2.5%, worst 2.26% of VDD (integration notes,
  section 2). The drop between those samples was not computed.
- Open as a limit of the design, which no check fails on, so the pending
  list [signoff/pending](signoff/pending) is empty: more than seven
  consecutive lost decisions in an unbroken run of tones also drop later
  decisions until idle cycles come (specification, section 5.1).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
flow through legal placement, the proof of the placed netlist against the
RTL, the early sign-off checks on the placed design, and the project's own
floorplan and SLVT checks, and ends with a count of passed and failed checks.

Other targets: `make synth`, `make place`, `make final` (routed),
`make gds`, `make eco` (hold and port-register repair on the routed
database), `make views` (hand-off GDS, LEF cut to the L, Liberty per corner,
netlist, SPEF and SDC under `build/rodeo_rfc/handoff/`; like synthesis and
the layout, the ECO and the views are redone only when their inputs'
content changes),
`make accum-slack ACCUM_STAGE=6_final`, and

    make signoff

which rebuilds every result from the sources to the hand-off views, runs
the whole sign-off run with `--record`, and then the project's own checks:
floorplan, SLVT share, accumulator loop, port-register clock, scan shift,
four-state after reset, the abstract's outline and the proof of the
routed netlist against the RTL. From a clean clone it took 41 minutes
(run R07), and 42 and 49 from an empty build folder (runs R08 and R11).

## Tools

The project needs:

- the `signoff` command, which is the project's sign-off;
- the synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions;
- OpenROAD-flow-scripts (`$FLOW_HOME`) and the ASAP7 kit it carries;
- Verilator, OpenROAD and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the reference model and the top-level testbench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and the floorplan, grid, pin, scan, clock and routing scripts |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, unit boundaries and design review |
| `runs/` | the table of layout runs and their records |
