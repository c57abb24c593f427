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

![Routed layout of run R21, cells coloured by unit](doc/images/layout.png)

The picture is the routed layout of the release run R21 (the same, byte for
byte, as R20's), drawn by `make picture` with the supply straps above M4
hidden. Macros are pale green. The weight unit (green) sits at the weight
macros in the far end of the long leg, the delay line's logic (yellow)
beside its register files on the notch edge, and the residual (cyan), the
covariance array and accumulator (magenta), the merge (orange), the
scheduler (dark green) and the solver lane (purple) toward the corner and
the short leg. The FFT block fills the notch at the upper right (black).

## Status

This is **release 1.2**, made at commit a95d166 (tag `v1.2`), and the block
is **signed off**. The release run R21, `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of a95d166 with an empty build
folder and the locked limits compared, rebuilt every result from the
sources and ended with `SIGNOFF PASS rodeo_rfc: 29 passed`, its figures
within the record of run R20, and the project's 11 own checks passed in the
same run ([runs/release_1_2.rst](runs/release_1_2.rst)). Sign-off read the
layout from the hand-off folder, whose views and checksums are listed in
the integration notes ([doc/integration.rst](doc/integration.rst)). Later
commits add the ECO patch script's small cases to `make ci` and change
documents and run records; none changes the layout or its views. The RTL is
frozen at commit ef0f2c9. Nothing fails, and the items below stay open as
notes of what was checked and as limits of the design.

Release 1.1 (commit 33be55b, tag `v1.1`, run R17) had no spare cells, so a
functional fix found after the block had gone to the chip would have
needed every mask again. Release 1.2 changes the layout only, at the same
RTL, outline, limits and constraints, and makes the block ready for a fix
in metal:

- 50 groups of 15 spare cells (two scan flops, NAND2, NOR2, INV, AOI22 and
  OAI22 in pairs, an XOR2, a BUFx4 and a tie cell) stand among the
  registers, every register within 18.8 um of a whole group, 750 cells or
  1.34% of the placed cells. The spares serve no function until a fix:
  they are the one exception to the rule that every cell serves the
  function, and they cost 104 um2 and about 0.16 mW at SS
  (specification, section 10.5). The spare flops are clocked from the tree
  and stitched into the scan chains, which stay within one flop of each
  other.
- `make eco-metal` takes a patch of the RTL to a changed layout on the
  spares alone, and `make eco-signoff` judges it with sign-off's frozen
  check of the base cells, pins and outline. Trial E1 made one such fix
  in a scratch copy of release 1.2, a new flop and ten gates on eleven
  spares of five groups with 644 um of wire added, and it passed sign-off
  with the frozen check in run E1.3 at a95d166 (+32.7 ps of setup at SS,
  +9.2 ps of hold at FF).
  The fix is not part of the release.
- The hand-off folder holds a scan chain view, `rodeo_rfc_scan.def`, with
  the 16 chains in DEF's `SCANCHAINS` section (integration notes,
  section 3.1).
- The router's 200 markers at the FFT pins came from an obstruction over
  the notch that its tool takes as wide metal; a hook before detailed
  routing opens it in front of each pin, and the router reads 0 markers
  (specification, section 10.2).

| Figure | R17, release 1.1 | R21, release 1.2 |
|---|---|---|
| Setup at SS, hold at FF | +38.8 ps, +7.9 ps | +32.9 ps, +9.2 ps |
| Placed cells | 55,660 | 56,145, 750 of them spares |
| Hold buffers | 2,059 | 1,548 |
| Power at SS, leakage | 53.97 mW, 2.27 mW | 54.02 mW, 2.16 mW |
| Router markers | 200 | 0 |

The targets of the specification and the results of the release run R21 are
listed below. Figures are from sign-off's own extraction unless marked as
an own check.

| Target | Specification | R21 (a95d166) |
|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 889 ps, 27 ps uncertainty, 5% OCV | +32.9 ps |
| Hold at FF | 8 ps uncertainty | +9.2 ps |
| APB clock | 4 ns, asynchronous | met |
| Port-register skew (sign-off) | within 5% of the period | 10.7 ps of 44.45 at SS, 10.0 ps at FF |
| Port registers from their mean (own check) | 30 ps | 13.6 ps at SS, 8.4 ps at FF |
| Clock slew at registers, TT | 60 ps | 23.0 ps |
| Accumulator loop, SS (own check) | no exception | +76.2 ps |
| Static drop per rail | 2.5% | 1.01% VDD, 0.75% VSS |
| Power at SS | no limit | 54.0 mW, 37.7 mW of it in macros (estimates) |
| Tone path | fixed, at most 10 cycles | 8 cycles, asserted on every tone |
| Throughput | 100 tones per 100 offered | 100 |
| Size | about 50,000 logic cells | 50,768 synthesized, 56,145 placed |
| Outline | at most 50,067 um2 | 50,066.6 um2, an L of 37,550 um2 |
| Utilization of the L (own check) | 54% at the floorplan | 54.1%, and 0.28 points of spares |
| SLVT share (own check) | at most 25% | 4.0% |
| Spare cells (own check) | a group within 30 um of every register, 1 to 2% of cells | 18.8 um, 1.34% |
| Routing | M1 to M7, M8 and M9 for power | clean, no overflow |
| DRC, LVS, gate simulation, equivalence, crossings | clean | pass |
| RTL coverage, lines and branches | 90% each | 99.0% and 97.4% |
| Mutants caught, all and control | 85% and 70% | 96.7% and 90.0% |
| Scan (own check) | 16 chains, shift through each | 15 of 711 or 712 flops, one of 182, shift passes |
| Four-state after reset (own check) | no unknown control output | pass |
| Hand-off (own checks) | abstract inside the L, views of the checked layout | pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS |

What passes with notes, and what stays open:

- Macro timing, power and drop rest on the SRAM macros' typical views
  (sign-off's notes). The constraints derate the macros by 10%.
- Sign-off's RTL comparison rests on random cycles for 1,098 of its 33,818
  compare points. `make equivalence-routed` proves the hand-off netlist
  equal to the RTL with scan held off.
- The DRC deck runs on 103 of the die's 513 windows, drawn by seed, and
  leaves 126,635 markers in 14 rules that stock blocks break too. The kit
  has no antenna rules and no LVS deck, so LVS traces metal to the cells'
  pins. Fanout has no limit in the specification or the libraries.
- Three mutants of sign-off's draw survive, each changing nothing at the
  ports, and two testbench limits are known (specification, section 13).
- Static drop was signed off for one bump alignment. Nineteen other
  offsets, run again on the layout of release 1.2, stayed under 2.5%,
  worst 2.25% of VDD and 2.08% of VSS at (12.5, 0) um (integration notes,
  section 6). The drop between the sampled offsets was not computed.
- The two weight macros, far from the top of the clock tree, keep hold
  buffers at their write data (specification, section 10.4), and the FFT
  and decision inputs keep theirs, which their hold budget sets.
- Against R17, setup at SS falls 5.9 ps and the accumulator loop 27.0 ps,
  and the SLVT share falls from 7.7% to 4.0%; all stay met, and the causes
  were not traced beyond the groups' effect on placement.
- The ECO stage repairs no hold by itself; a fix whose new path misses hold
  takes spare buffers as delay by hand (integration notes, section 8).
  It was tried on one change only, whose new flop took a spare about 40 um
  from its data source while one stood 3 um from it (specification,
  section 10.5).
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
the placed design, the project's own floorplan, SLVT and spare checks, and
the ECO patch script on its small cases. It ends with a count of passed and
failed checks and takes about 25 minutes. Where
the locked limits are absent, the lock check is not applicable.

    make signoff

rebuilds every result from the sources to the hand-off views, runs the
whole sign-off with `--record`, and then the project's own checks. A
release run sets `SIGNOFF_FLAGS=--release`, which compares the figures with
`runs/signoff.csv` and allows no pending item. From an empty build folder
it takes 45 minutes to an hour (R16 took 52 minutes, R17 44, R21 54).
Stages are redone only when their inputs' content changes. The other make
targets are listed below.

| Target | Result |
|---|---|
| `synth` | synthesized netlist |
| `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow's stages |
| `eco` | hold and port-register repair on the routed database, and its GDS |
| `views` (also `all`) | hand-off folder `build/rodeo_rfc/handoff/`: GDS, DEF, LEF cut to the L, Liberty per corner, netlist, SPEF, SDC, scan chain view and `SHA256SUMS` |
| `equivalence`, `equivalence-routed` | proof of the placed netlist and of the hand-off netlist against the RTL |
| `early`, `bench` | sign-off's checks before routing, and the testbench runs |
| `accum-slack`, `port-clock`, `spares`, `scan-shift`, `four-state` | own checks that `make signoff` runs |
| `eco-metal`, `eco-signoff` | a metal-only fix from the patch `ECO_PATCH` on the spares of the routed base, its views under `build/rodeo_rfc/metal/handoff/`, and its whole sign-off with the frozen check (integration notes, section 8) |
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
| `tb/` | the reference model and the top-level testbench |
| `tests/` | the testbenches of the own scan-shift and four-state checks, and the ECO patch script's cases |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and the floorplan, grid, pin, scan, spare, clock, routing and ECO scripts |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, units, design review and integration notes |
| `runs/` | the table of layout runs, their records and the recorded figures |
| `eco/` | patches of the RTL for metal-only fixes: that of trial E1, which `make eco-metal` applies to a copy of the RTL unless `ECO_PATCH` names another |
| `design.json`, `.ci/` | the design's description for sign-off, and the CI entry point |
