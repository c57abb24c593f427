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

The picture is the legal placement of run R03 (commit fde05dd); the routed
runs use the same floorplan. Macros are
pale green. The units are drawn in colour: the weight unit (green) at the
weight macros in the far end of the long leg, the delay line's logic
(yellow) beside its register files on the notch edge, the residual (cyan),
the covariance array and accumulator (magenta), the merge (orange), the
scheduler (dark green) and the solver lane (brown) toward the corner and the
short leg. The FFT block fills the notch at the upper right.

## Status

The design is **not signed off**. The RTL is complete at full size with one
solver lane and frozen at commit ef0f2c9, and the outline is frozen at an L
of 189.216 by 264.6 um filled to 54.2%. Two routed layouts have had whole
sign-off runs:

- Run R05 (commit 478a996, the grid before 7d54851): every check passed but
  the static drop, 3.33% of VDD at the delay-line macros against 2.5%.
- Run R06 (commit 7d54851, the current scripts): a denser grid over the
  delay line brought the drop to 1.04%, but the new routing left setup,
  hold and clock-slew misses that the ECO did not recover.

The targets of the specification and the measured results of both runs are
given below. Figures are from sign-off's own extraction unless marked.

| Target | Specification | R05 | R06 |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 889 ps, 27 ps uncertainty, 5% OCV | +21.3 ps | -13.1 ps on 4 endpoints (decision inputs) |
| Hold at FF | 8 ps uncertainty | +8.3 ps | -24.4 ps on 81 endpoints (scan paths) |
| APB clock | 4 ns, asynchronous | met | met |
| Port-register skew (sign-off) | within 5% of the period | 39.5 ps of 44.45 | 38.8 ps of 44.45 |
| Port registers from their mean (plan, own check) | 30 ps | 26.5 ps | 37.4 ps |
| Clock slew at registers, TT | 60 ps | 23.6 ps | 85.3 ps at 63 pins |
| Accumulator loop, SS (own check) | no exception, recorded | +117.5 ps | +60.2 ps |
| Static drop per rail | 2.5% | 3.33% (VDD) | 1.04% |
| Power at SS | | 54.4 mW, 37.7 mW in macros | 54.2 mW, 37.7 mW in macros |
| Tone path | fixed, at most 10 cycles | 8 cycles, asserted on every tone | same RTL |
| Throughput | 100 tones per 100 offered | 100 | 100 |
| Placed cells | about 50,000 | 62,709 (50,768 synthesized) | 64,365 |
| Utilization of the L | 54% at the floorplan | 54.2% | 54.1% |
| SLVT share (own check) | at most 25% | 10.2% | 3.4% |
| Routing | M1 to M7, M8 and M9 for power | clean, no overflow | clean |
| DRC, LVS, gate simulation, equivalence, crossings | clean | pass | pass |
| Scan (own check) | 16 chains | 15 of 705 or 706 flops and one of 175, shift passes | shift passes |
| Four-state after reset (own check) | no unknown control output | pass | pass |
| Sign-off | SIGNOFF PASS | FAIL on ir | FAIL on slack and clocks |

What is open is listed in [signoff/pending](signoff/pending). The next work
is in the record of run R06: a buffer of their own for the delay-line
macros' clock pins in the clock-tree script, hold repair on extracted wires
in the flow, and an ECO that spreads late port registers over several
buffers. The hand-off abstract also still obstructs the notch.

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
