# rodeo-rfc

rodeo-rfc is the joint RFI and crosstalk canceller of one MGfast line port.
It combines the three receive ports of every FFT tone (differential mode,
common mode and a reference sensor) with per-group weights, sends one tone to
the FEQ in a fixed 8 cycles, and adapts the weights from the slicer's
decisions: the residual's covariance is accumulated over each group of 32
tones, merged with a forgetting shift, and a solver lane refreshes the
group's weights by Cholesky factorization. The block is hardened flat in
ASAP7 as an L-shaped level, `rodeo_rfc`, at 1.125 GHz, with ten SRAM macros.

![Legal placement of run R03, cells coloured by unit](doc/images/layout.png)

The picture is the legal placement of run R03 (commit fde05dd). Macros are
pale green. The units are drawn in colour: the weight unit (green) at the
weight macros in the far end of the long leg, the delay line's logic
(yellow) beside its register files on the notch edge, the residual (cyan),
the covariance array and accumulator (magenta), the merge (orange), the
scheduler (dark green) and the solver lane (brown) toward the corner and the
short leg. The FFT block fills the notch at the upper right.

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete at full size with one solver lane, the L is placed at
889 ps with positive slack, and a first routed layout (run R04) has passed
most of sign-off's timing and layout checks. A scripted ECO on it (run R05)
closed the last hold and port-skew misses of those checks. No whole
sign-off run has been completed yet.

The targets of the specification and the measured results are given below.
Figures from a placement are estimates without extraction; R04's are from
sign-off's own extraction.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps, 27 ps setup uncertainty, 5% OCV | +40.2 ps at legal placement; +21.3 ps routed and extracted, both modes | runs R03 (fde05dd), R05 (478a996) |
| Hold at FF | 8 ps uncertainty | +8.3 ps after the ECO (-1.3 ps on 2 endpoints before) | runs R05 (478a996), R04 |
| Port-register skew | within 5% of the period of the mean arrival | 39.5 ps against 44.45 ps after the ECO (46.5 ps before) | runs R05, R04 |
| Routing | M1 to M7 for signals, M8 and M9 for power | routed, no overflow, sign-off routing check clean | run R04 |
| APB clock | 4 ns, asynchronous | included in R03 | run R03 |
| Accumulator loop | no exception, slack recorded | +111.3 ps at legal placement, +117.5 ps routed and extracted | runs R03, R05 |
| Tone path | fixed, at most 10 cycles | 8 cycles, asserted on every tone | testbench, all runs |
| Throughput | 100 tones accepted per 100 offered | 100 | testbench `workload`, sign-off bench check |
| Placed cells | about 50,000 | 53,191 (50,487 synthesized) | run R03 |
| Utilization of the L | 54% at the floorplan, after scan insertion | 54.1% | run R03 |
| SLVT share | at most 25% of cells | 11.0% | run R03 |
| Port budgets, derates, exceptions | as the limits give them | early sign-off passes (lock, placement, sdc, constrained, exceptions) | run R03 |
| Scan | full scan, 16 chains, chain 15 on `pclk` | 16 chains stitched by location, 15 of 705 or 706 flops and one of 175 | run R03 |
| IR drop, power, DRC, LVS | drop within 2.5% per rail | not yet run | |
| Sign-off | SIGNOFF PASS | not run whole | |

What is closed: function against the bit-exact model in every bench run,
placement at 889 ps with positive slack, the early constraint checks, the
equivalence of the placed netlist with the RTL, and on the routed layout
setup in both modes, routing, grid, macros, electrical limits and
constraints. What is open is listed in [signoff/pending](signoff/pending) and below:
the checks that no run has completed yet (power, IR drop, DRC, LVS, gate simulation, equivalence
and crossings of the routed netlist), and the project's own scan-shift and
four-state simulations.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
flow through legal placement, the proof of the placed netlist against the
RTL, the early sign-off checks on the placed design, and the project's own
floorplan and SLVT checks, and ends with a count of passed and failed checks.

Other targets: `make synth`, `make place`, `make final` (routed),
`make gds`, `make views` (hand-off GDS, LEF, Liberty per corner, netlist,
SPEF and SDC under `build/rodeo_rfc/handoff/`), `make signoff` (every
check), `make accum-slack ACCUM_STAGE=6_final`.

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
