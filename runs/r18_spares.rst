.. ============================================================================
.. r18_spares.rst : runs R18 to R20, the spare cells and ECO trial E1
.. ============================================================================

=============================================
R18 to R20: spare cells and a metal-only ECO
=============================================

1 Change
========

Release 1.1 had no spare cells, so a functional fix after the layout had
gone to the chip would have needed every mask again. Release 1.2 places 50
spare groups among the registers (specification, section 10.5), stitches
their flops into the scan chains, and adds a metal-only ECO stage that maps
a patch of the RTL onto them. The RTL, outline, limits and constraints are
those of release 1.1. The plan was reviewed before R20 (design review,
section 4); its findings changed the group, the check and the trial change.

2 Runs
======

R18 (the layout inputs of commit 743cefd) was the first layout with 50
groups of 13 cells. ``make spares`` passed on it (every register within
19.0 um of a group). Sign-off's ``structure``, ``crossings`` and ``size``
checks and its ``slack`` and ``electrical`` checks were run on it alone.
Slack passed (+31.2 ps setup at SS, +8.0 ps hold at FF), but two checks
failed:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 48 s
           fail drivers: 1 nets with drivers that can fight not listed under
           [[allow]] what = "drivers": scan_out[0]
   FAIL  electrical   12 of 13 items passed, 328 s
           fail port_buffers: 2 ports meet logic with no buffer or pad
           between: scan_out[15], scan_out[9]

The chains are stitched again after the timing-driven placement, so that
the spare flops join them, and by then placement has buffered the ports.
The second stitch moved each ``scan_out`` pin off its port buffer onto the
chain's new last flop, and left the buffer driving a net named after the
pin. Commit 7649692 lets the port buffer take the chain's last QN, and
starts each chain at its ``scan_in`` buffer's output. R19 (that commit,
with the spare flops' ``SE`` on the buffered ``scan_en`` net, not yet
committed then) passed both checks.

The review then asked for a second AOI22 and OAI22 in each group and for a
check of the groups' distance to the macros (commit d587d11), and the
router's 200 markers at the FFT pins were found to come from an
obstruction that the router's tool derives from the polygon die (commit
aa1f377, section 4). A first layout with a group box 3 um wide stopped at
global placement, because 13 register bins in the macro channels then lay
beyond 18 um of any free place (FLW-0971). The box went back to 2.6 um, in
four rows.

R20 is ``make signoff`` with ``--record`` on the layout inputs of commit
d587d11. Sign-off passed with 28 checks and the project's 11 checks passed,
in 34 minutes for sign-off. Its figures are ``runs/signoff.csv``. A clean
clone of commit 61e9925, which moves a repeated procedure of the layout
scripts into ``port_registers.tcl``, rebuilt the same hand-off DEF and GDS
byte for byte. On a new machine, the build folder of commit c000fcd (R20b)
and a clean clone of commit 1a62bb6, whose views are written by one recipe
for the base and a fix and whose GDS is streamed with absolute LEF paths,
rebuilt all ten views of R20 byte for byte.

.. code-block:: text

   SIGNOFF PASS rodeo_rfc: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   PASS slvt_share: 4.0% (limit 25%)
   spare groups: 50 complete of 50, 750 cells, 1.34% of 56145 placed cells
   registers: 10760, farthest from a complete group 18.8 um
   accumulator loop at 7_eco: worst setup slack 76.2 ps over 216 registers
   slow: 237 port registers, insertion 265.6 ps mean, 13.6 ps from the mean
   fast: 237 port registers, insertion 162.5 ps mean, 8.4 ps from the mean
   SCAN PASS
   FOUR-STATE PASS
   11 passed, 0 failed

3 Figures
=========

The figures of R20 are compared with those of R17 (release 1.1) below.
Sign-off's figures come from its report, the others from the project's own
checks and ``make cell-breakdown``.

======================================  ================  ================
Figure                                  R17               R20
======================================  ================  ================
Setup slack at SS                       +38.8 ps          +32.9 ps
Hold slack at FF                        +7.9 ps           +9.2 ps
Hold slack at SS                        +22.7 ps          +24.8 ps
Port skew SS / FF (sign-off, of 44.45)  14.5 / 12.0 ps    10.7 / 10.0 ps
Port registers from their mean (own)    14.5 / 13.1 ps    13.6 / 8.4 ps
Clock slew at the registers             24.0 ps           23.0 ps
Mean clock arrival, clk, SS / FF        279.9 / 171.4 ps  270.3 / 163.6 ps
Mean clock arrival, pclk, SS / FF       147.6 / 94.2 ps   167.6 / 103.4 ps
Accumulator loop at SS (own)            +103.2 ps         +76.2 ps
Power at SS                             53.97 mW          54.02 mW
Leakage at SS                           2.27 mW           2.16 mW
Static drop, VDD                        0.98%             1.01%
Placed cells                            55,660            56,145
Spare cells                             0                 750
Hold buffers                            2,059             1,548
Cell area                               9,051.6 um2       9,163.7 um2
Wire length                             475,421 um        478,199 um
SLVT share                              7.7%              4.0%
Router markers / sign-off routing       200 / 0           0 / 0
DRC stock markers                       125,814           126,635
Worst registers near the groups (flow)  +29.2 / +14.2 ps  +28.3 / +13.8 ps
======================================  ================  ================

The last row is ``make spare-slack``: the worst setup and hold slack, in the
flow's timer with both corners loaded, at the registers within 10 um of each
group of R20. The R17 column reads the same places in R17's layout with the
same listing. Setup at SS falls 5.9 ps and stays met. Its worst path is an
FFT input path, ``fft_tuser`` to ``u_input.symbol_count``, whose budget
(320 ps) sets it, and the layout without spares but with the notch
openings read +36.8 ps in the scratch rebuild of section 4. The
accumulator loop loses 27.0 ps against R17 and keeps +76.2 ps. The cause
was not traced; the groups near the covariance unit change its placement.
The SLVT share falls from 7.7% to 4.0%, and leakage with it; repair chose
fewer SLVT cells, for a cause that was not traced either. Power rises 0.04 mW, of which the
clock takes 0.15 mW for its 106 more tree buffers. The spare cells take
104 um2 (make floorplan-tables), 0.28% of the area of the L, which the
floorplan check measures at 54.1% before the spares.

4 Router markers
================

Every routed run from R04 to R17 ended detailed routing with 200 markers
in the router's own report, 100 shorts and 100 end-of-line markers on M4,
one of each at every FFT pin. The router's tool covers the notch with an
obstruction on every layer, which it derives from the polygon die and
writes to no DEF, and takes it as wide metal of no net. Each FFT pin is an
M4 box whose east end lies exactly on the notch edge, so it touches the
obstruction (the short) and its line end faces it at 0 nm (the end-of-line
rule of M4):

.. code-block:: text

   Short: bbox = (94.6070, 208.1760) - (94.6090, 208.2000) on Layer M4
   Lef58SpacingEndOfLine: bbox = (94.6080, 208.1360) - (94.6080, 208.2400)
   [WARNING DRT-9950] 200 violations lie between ports or fixed metal and a
   notch of the die, which counts as an obstruction (first: fft_tdata[0]).

Sign-off's routing check skips pairs of fixed shapes, and the GDS holds no
such shape, so neither routing nor DRC counted them. ``flow/pre_route.tcl``
opens the M4 obstruction in front of each pin by the spacing to wide metal
(72 nm, from the LEF), so wires keep that spacing from the far side of the
opening and stay inside the die. Openings of 24, 12 and 60 nm left 300,
400 and 100 markers on R17's database; 72 nm left none. A scratch rebuild
of the release 1.1 layout with the hook read 0 markers after routing and
after the ECO, +36.8 ps of setup and +7.9 ps of hold in sign-off's slack
check, with the pins unchanged and the routing of 329 nets changed. R20
reads 0 markers. One marker of the same cause on the VSS rail at the
notch's top corner (M2) was already left uncounted by the router.

5 ECO trial E1
==============

5.1 The change
--------------

The change is of the size that the plan is for, in the weight unit, which
holds the most cells of any unit (10,683 in the first synthesis,
specification, section 12): ``STATUS`` bit 5, which records weights found
stale, takes the stale flag one cycle later from a new flop in the weight
unit, so its next-state function changes and a fix that used no spare
could not pass (design review, item R4-1). The patch is
``eco/stale_status.patch``, quoted whole:

.. code-block:: diff

   diff -ru a/rtl/rfc_regs.sv b/rtl/rfc_regs.sv
   --- a/rtl/rfc_regs.sv
   +++ b/rtl/rfc_regs.sv
   @@ -32,6 +32,7 @@
        input  wire               dropped_inc,
        input  wire  [LANES-1:0]  pivot_inc,
        input  wire               stale_inc,
   +    input  wire               stale_flag,
        input  wire               overrun_inc,

        output logic              ch_req,
   @@ -190,7 +191,7 @@
        assign status_set[2] = missing_inc;
        assign status_set[3] = dropped_inc;
        assign status_set[4] = |pivot_inc;
   -    assign status_set[5] = stale_inc;
   +    assign status_set[5] = stale_flag;
        assign status_set[6] = overrun_inc;

        always_ff @(posedge clk) begin
   diff -ru a/rtl/rfc_weight.sv b/rtl/rfc_weight.sv
   --- a/rtl/rfc_weight.sv
   +++ b/rtl/rfc_weight.sv
   @@ -25,7 +25,8 @@
        output logic  [31:0] feq_tdata,
        output logic  [13:0] feq_tuser,

   -    output logic         stale_inc
   +    output logic         stale_inc,
   +    output logic         stale_flag
    );

        localparam int STALE_AGE = (LANES == 1) ? 2 : 1;
   @@ -266,6 +267,15 @@
            end
        end

   +    // STATUS takes the stale flag one cycle later, from a flop beside this unit
   +    always_ff @(posedge clk) begin
   +        if (rst) begin
   +            stale_flag <= 1'b0;
   +        end else begin
   +            stale_flag <= stale_inc;
   +        end
   +    end
   +
        // ------------------------------------------------------------------------
        // Cycle 5: sum of the three ports
        // ------------------------------------------------------------------------
   diff -ru a/rtl/rodeo_rfc.sv b/rtl/rodeo_rfc.sv
   --- a/rtl/rodeo_rfc.sv
   +++ b/rtl/rodeo_rfc.sv
   @@ -129,6 +129,7 @@
        logic         missing_inc;
        logic         dropped_inc;
        logic         stale_inc;
   +    logic         stale_flag;
        logic         overrun_inc;

        // Register requests
   @@ -256,7 +257,8 @@
            .feq_tvalid (feq_tvalid),
            .feq_tdata  (feq_tdata),
            .feq_tuser  (feq_tuser),
   -        .stale_inc  (stale_inc)
   +        .stale_inc  (stale_inc),
   +        .stale_flag (stale_flag)
        );

        // ========================================================================
   @@ -465,6 +467,7 @@
            .dropped_inc (dropped_inc),
            .pivot_inc   (pivot_inc),
            .stale_inc   (stale_inc),
   +        .stale_flag  (stale_flag),
            .overrun_inc (overrun_inc),
            .ch_req      (ch_p1_req),
            .ch_we       (ch_p1_we),

Sign-off's bench, coverage and mutant checks, which run the locked
testbench, passed on the patched RTL in runs E1.2 and E1.3 below.

5.2 Runs
--------

E1 ran in a clean clone of the repository with its own empty build folder,
with no locked limits beside it, so sign-off's lock check was not
applicable. ``make views`` rebuilt the base from committed files, and its
ten views equalled R20's byte for byte, so the start of the fix is the
layout of release 1.2. ``make eco-metal`` then applied the patch, and
``make eco-signoff`` judged the result. An earlier start of E1 on another
machine, at commit 61e9925, was cut off with the machine before its
sign-off ended, and nothing of it was read.

- Run E1.1, at commit c000fcd: sign-off's LVS check failed. The fix's GDS,
  streamed from its own folder, had lost its wires and vias, since the
  stream read the flow's LEFs by paths relative to the DEF's folder:

  .. code-block:: text

     FAIL  lvs          5 of 7 items passed, 721 s
             fail gds/wires: 1248403 wires, vias or pins of the database
             are missing from the GDS
             fail opens: 61299 of 61662 nets open

  The run was stopped there. Commits c9e4924 and 1a62bb6 stream every DEF
  with absolute LEF paths and stop the stream on a via or layer that it
  cannot place, and write every view of the fix. The base's views stayed
  the same byte for byte.

- Run E1.2, at commit 1a62bb6: 28 checks passed, the frozen check and LVS
  among them, and the record check stopped because ``runs/signoff.csv``
  had no row for ``rodeo_rfc_eco``:

  .. code-block:: text

     PASS  frozen       3 of 3 items passed, 476 s
     PASS  equiv        6 of 6 items passed, 619 s
     PASS  lvs          7 of 7 items passed, 724 s
     ERROR record       0 of 1 items passed, 0 s
             error run: runs/signoff.csv has no row for rodeo_rfc_eco
     SIGNOFF FAIL rodeo_rfc_eco (not signed off): 28 passed; failed:
       record; not applicable: lock, antenna, rebuilt, levels, faults

  Commit b0b5716 lets ``make eco-signoff`` record the fix's figures, as
  ``make signoff`` does for the base.

As a check that the equivalence can fail, run E1n, sign-off's ``equiv``
check alone, judged the unfixed base against the same patched netlist
(``-D layout=build/rodeo_rfc/handoff``), and failed as it should:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 186 s
           fail registers: 1 of 10811 registers' next states differ from
           the synthesised netlist: u_regs.status[5]
           note: 1 registers of the synthesised netlist have no partner:
           u_weight.stale_flag

- Run E1.3, at commit a95d166, the release commit, after the release run R21
  and on the same base (``make eco-signoff``, which now records): sign-off
  passed, with the frozen check, the equivalence of the fixed layout's
  netlist with the patched RTL's synthesis and LVS of the fix's GDS, and
  wrote the figures of ``rodeo_rfc_eco`` into ``runs/signoff.csv``:

  .. code-block:: text

     PASS  frozen       3 of 3 items passed
             base_layers: 0 changes; pins: 0 changes; outline: 0 changes
     PASS  equiv        6 of 6 items passed
             10811 of 10811 registers' next states proved equal to the
             synthesised netlist
     PASS  lvs          7 of 7 items passed
     PASS  rtl          7 of 7 items passed
     SIGNOFF PASS rodeo_rfc_eco: 28 passed; not applicable: lock, antenna,
       rebuilt, levels, faults, record

5.3 Spares, wire and slack
--------------------------

``scripts/eco_patch.py`` found one changed register, ``u_regs.status[5]``,
and one new, ``u_weight.stale_flag`` on ``clk``, against 12,390 compare
points of the base, with the 100 spare flops, which the patched RTL lacks,
reported as removed. The patch, five cells and four inverters of generic
logic, mapped onto the spare functions as ten gates. The stage placed them
as follows (``build/rodeo_rfc/flow/logs/8_metal.log``):

=======================  =======  =============================  ================
Patch cell               Cell     Spare                          Group place (um)
=======================  =======  =============================  ================
``u_weight.stale_flag``  SDFHx1   ``spare_23_flop1``             77, 97
``_09_``, ``_10_``       NOR2x1   ``spare_24_nor1``, ``nor0``    57, 101
``_12_``, ``_13_``       NAND2x1  ``spare_24_nand0``, ``nand1``  57, 101
``_11_``                 INVx1    ``spare_23_inv1``              77, 97
``_14_``                 NOR2x1   ``spare_18_nor1``              67, 87
``_15_``, ``_16_``       NOR2x1   ``spare_34_nor1``, ``nor0``    57, 135
``_17_``                 NOR2x1   ``spare_23_nor1``              77, 97
``_18_``                 NOR2x1   ``spare_20_nor1``              89, 89
=======================  =======  =============================  ================

``u_regs.status[5]``'s ``D`` was moved to the patch's output, and the new
flop's ``D`` to the gate of its data; the flop stays on its scan chain.
The stage rerouted 26 nets: their wire grew from 160.6 to 804.9 um, and
sign-off reads 478,842 um of wire against R21's 478,199 um and 593,548
vias against 593,346. The router left no marker. No cell moved or changed
its master (frozen check).

==========================================  =================  =================
Slack                                       SS                 FF
==========================================  =================  =================
Whole design, sign-off, setup               +32.7 ps           +250.1 ps
Whole design, sign-off, hold                +24.8 ps           +9.2 ps
Whole design, flow after the fix, setup     +18.8 ps           +241.3 ps
Whole design, flow after the fix, hold      +25.2 ps           +9.7 ps
Through the patch's nets, flow, setup       +137.7 ps          +483.9 ps
Through the patch's nets, flow, hold        +42.0 ps           +16.1 ps
==========================================  =================  =================

Sign-off's worst setup at SS falls from +32.9 to +32.7 ps, and its hold
slacks equal the base's. The worst setup path through the patch's nets
runs from ``u_weight.stale_inc`` to ``u_regs.counter[3]``, one of the
nets that the patch joins; the worst hold path through them is the new
flop's scan link, ``spare_23_flop1`` to ``u_residual.hd_ir[31]``. No path
needed a delay. The fix's views have their own checksums (``rodeo_rfc.v``
2325f087..., ``rodeo_rfc.gds`` 643da874...); its abstract and scan chain
view equal the base's byte for byte, since the pins and the chains did not
change. Power at SS reads 54.017 mW against 54.016 mW.

5.4 What the trial shows about the plan
---------------------------------------

The plan needed no change for a fix of this size. The mapping takes the
smallest cells, so seven of the ten gates were NOR2 and the AOI22 and
OAI22 stayed free; with two NOR2 a group, the gates came from five groups
2 to 40 um apart. The new flop took the spare nearest the mean place of
its connections, and the patch took its reset term from a base net whose
driver stands at (118, 11) um, so the flop stood about 40 um from its data
source, ``u_weight.stale_inc`` at (54, 133) um, while ``spare_34_flop0``
stood 3 um from it. The slack stayed large, but the touched nets grew
fourfold. Both are written into the plan (specification, section 10.5)
as what a fix should expect; the stage was not changed for them.

6 Not done and known weaknesses
===============================

- The review of the plan timed at FF only, with ideal new wires, and did
  not run sign-off (design review, section 4).
- The ECO stage repairs no hold itself; E1 needed none, so that path of
  the plan (spare buffers as delay, or the flop's clock pin moved) was not
  tried.
- The stage picks a register's spare by the mean place of its
  connections, which a far driver pulls away (section 5.4), and takes
  each base net that the patch script found equal, not the nearest such
  net.
- ``scripts/eco_patch.py`` finds and checks the patch by random simulation
  of 65,536 patterns; sign-off's equivalence check is the proof.
- The causes of the accumulator loop's loss of 27.0 ps, the SLVT share's
  fall from 7.7% to 4.0% and the 5.9 ps less of setup against R17 were not
  traced beyond the groups' effect on placement.
- The fix's timing models were written but not compared with the base's
  beyond their checksums, and no chip-level timing read them.
