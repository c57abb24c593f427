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
byte for byte. On a new machine, the build folder of commit c000fcd and a
clean clone of commit 1a62bb6, whose views are written by one recipe for
the base and a fix and whose GDS is streamed with absolute LEF paths,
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
