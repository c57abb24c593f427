.. ============================================================================
.. integration.rst : rodeo-rfc integration notes
.. ============================================================================

===========================
rodeo-rfc integration notes
===========================

1 Hand-off
==========

``rodeo_rfc`` is the joint RFI and crosstalk canceller of one MGfast line
port, an L-shaped hardened block at 1.125 GHz whose notch holds the port's
FFT block. It is delivered as one hardened level with the files listed
below, which ``make views`` builds from rtl/ under
``build/rodeo_rfc/handoff/``. The dates in the GDS are cleared, so every
file is the same, byte for byte, when the layout is rebuilt from the same
commit. The files of release 1.4 were built and signed off by run R25 at
commit c105daa and built again, equal byte for byte, and signed off by the
release run R26 at commit c706867 (see the README and the runs table).
They have the checksums below.

Release 1.4 mends five faults of the RTL of release 1.3 and is laid out
again, with the floorplan, pins and clock plan of the earlier releases.
The layout, the DEF, the netlist, the parasitics, the timing models and the
scan chain view (chains of 751 or 752 flops) are new. The abstract,
``func.sdc`` and ``shift.sdc`` are unchanged. Firmware sees these changes
(rodeo-rfc interface, sections 2 and 4, and the specification):

- A setup phase sampled while the APB bridge is in reset has no effect, and
  the first transfer after an APB reset ends in its usual access cycle.
- A read that the core answered just before a core reset ends with its
  whole value or with ``apb_pslverr = 1`` and 0, never a mix.
- With two or three lanes, a weight write that waits behind the weight
  unit's reads reaches its own group when the lane's next solve skips.
- Every merge and solve uses the setting of its own symbol, for symbols of
  any length. A solve takes ``LOAD`` with the covariance it reads.
- Up to seven consecutive lost decisions cost only their own entries also
  across an index jump. An extra decision that matches none of the oldest
  eight entries is dropped alone, and after more than seven consecutive
  losses in an unbroken run the later decisions are dropped until idle
  cycles come (specification, section 5.1).

Firmware written for release 1.3 runs unchanged.

======================  =======================================================
File                    Content
======================  =======================================================
``rodeo_rfc.gds``       layout, with the ten macros as references to
                        ``fakeram_256x128`` and ``fakeregfile_128x64``, which
                        the chip's merge must supply
``rodeo_rfc.def``       routed layout, the DEF that sign-off reads
``rodeo_rfc.lef``       abstract with pins and obstructions (see below)
``rodeo_rfc_slow.lib``  timing model at SS, 0.63 V, 100 C
``rodeo_rfc_fast.lib``  timing model at FF
``rodeo_rfc.v``         routed netlist, clock tree, hold buffers and spare
                        cells included
``rodeo_rfc.spef``      parasitics of the routed layout
``func.sdc``            functional constraints
``shift.sdc``           scan shift constraints
``rodeo_rfc_scan.def``  scan chain view: the 16 chains in DEF's
                        ``SCANCHAINS`` section (section 3.1)
``SHA256SUMS``          SHA-256 of every file above
======================  =======================================================

======================  ================================================================
File                    SHA-256 (release 1.4, runs R25 and R26)
======================  ================================================================
``rodeo_rfc.gds``       80c3c3f02176fa4b4af9c9addd5fec24a0f760c43408626823b801382a35f9db
``rodeo_rfc.def``       83fdb54afad64b5b8cbae1dd3ce2a50dff12aea78309c68d247e9fc2d5c597f2
``rodeo_rfc.lef``       cc84bdfc6d7f194a6311854e3a3d0059065258604473277a59e9b222340cfd77
``rodeo_rfc_slow.lib``  865609c361b8f716f9d112615542f1c69ae22b92cdae02b3524be333bf0d39b3
``rodeo_rfc_fast.lib``  f9eb9d01998d6eb94366baaa5e260bd1b970321701eea9b23441c4f52f55bf26
``rodeo_rfc.v``         a6a414334850ac625f5d57805407df55e937dcabb427d548fd53074e9378883e
``rodeo_rfc.spef``      b7488a08b6202aad866d0ca2c30a924f48fc19989df6364f183b56267a7acf09
``func.sdc``            f5289aa245cd8e743d0a49e61fcd753ca61ce680347e0f7e8e59b9d69a2572d0
``shift.sdc``           dc890f02f22fcf8a91d17eae89e191ba8339099d9298b50d3de49b099a1456d4
``rodeo_rfc_scan.def``  c9d56c63b550e5de43244e9d349310db39ad4a1848c8377ba997fa31e45372e1
======================  ================================================================

Sign-off reads the DEF and GDS of this folder, so the layout handed over is
the layout that was checked, and the project's hand-off check fails unless
the checksums that the run read equal those of the folder. The SDCs it
reads are those of ``constraints/``, of which the folder holds copies with
the same checksums. Sign-off has no input for the abstract, the timing
models, the netlist or the SPEF. It writes its own netlist from the DEF and
extracts its own parasitics. The abstract is held to the L by the project's
own check (below). The netlist is the routed netlist that the ECO stage
writes from the same database as the DEF, and ``make equivalence-routed``
proves that very file equal to the RTL, with scan held off. The SPEF is the
extraction that the timing models are written from.

The router writes the abstract with the bounding box as its size and
obstructions over the whole box. ``make views`` then cuts every obstruction
to the L (``scripts/lef_outline.py``), so the notch is free for the FFT
block. The abstract's ``SIZE`` stays the bounding box, as LEF requires, and
it has no overlap layer, since the kit defines none. A chip floorplan must
therefore let the FFT block overlap the bounding box of ``rodeo_rfc`` in the
notch, which the cut obstructions leave free. The same script's check, run
by ``make signoff``, fails when any obstruction or pin shape of the hand-off
abstract reaches outside the L. It allows 10 nm, because the M9 supply pins
run 9 nm past the top and bottom edges of the bounding box (y = -0.009 and
264.609 um). No other shape reaches outside the L.

The timing models are written one corner to a session, from the functional
constraints without their driving cells, because the model would otherwise
count the driver into every arc. They are timed on the extracted wires of
the SPEF that is handed over. Section 4 gives their figures.

2 Placement and ports
=====================

The block is an L: a bounding box of 189.216 by 264.6 um whose upper-right
quadrant, 94.608 by 132.3 um, is left out (specification, section 12). The
FFT block fills that notch and abuts its vertical edge at x = 94.608 um,
where the FFT pins stand. Nothing of the block lies inside the notch, and
the abstract's obstructions are cut to the L (section 1). All 1,160 shapes
of the abstract lie within 10 nm of the L. Each FFT pin and its wire end
exactly on the notch edge, so the FFT block's M4 pins must meet them there
at the same heights. The notch's horizontal edge carries no pins. The FEQ
and decision pins stand on the top edge of the long leg, and APB, clocks,
resets and scan on the bottom edge.

The signal pins are listed in the following table, by edge, from the routed
DEF of R25 (``scripts/port_edges.py``). Positions are pin centres along the
edge, in um from the lower-left corner of the bounding box. Every pin is
0.024 um wide and reaches 0.084 um into the block.

====================  ====  ===============  =====  ====================  ==============================
Port                  Pins  Edge             Layer  Position (um)         Order
====================  ====  ===============  =====  ====================  ==============================
``apb_paddr[11:0]``   12    bottom           M5     x 74.460 to 80.220    bit 0 at left, bit 11 at right
``apb_psel``          1     bottom           M5     x 80.940
``apb_penable``       1     bottom           M5     x 81.420
``apb_pwrite``        1     bottom           M5     x 81.900
``apb_pwdata[31:0]``  32    bottom           M5     x 82.380 to 101.484   bit 0 at left, bit 31 at right
``apb_prdata[31:0]``  32    bottom           M5     x 101.964 to 118.332  bit 0 at left, bit 31 at right
``apb_pready``        1     bottom           M5     x 119.052
``apb_pslverr``       1     bottom           M5     x 119.532
``presetn``           1     bottom           M5     x 120.012
``pclk``              1     bottom           M5     x 120.492
``clk``               1     bottom           M5     x 120.972
``rst_n``             1     bottom           M5     x 121.692
``scan_en``           1     bottom           M5     x 122.172
``scan_mode``         1     bottom           M5     x 122.652
``scan_in[15:0]``     16    bottom           M5     x 123.132 to 131.100  bit 0 at left, bit 15 at right
``scan_out[15:0]``    16    bottom           M5     x 131.580 to 139.500  bit 0 at left, bit 15 at right
``fft_tdata[83:0]``   84    notch, vertical  M4     y 208.188 to 253.596  bit 83 at bottom, bit 0 at top
``fft_tuser[13:0]``   14    notch, vertical  M4     y 254.124 to 261.228  bit 13 at bottom, bit 0 at top
``fft_tvalid``        1     notch, vertical  M4     y 261.756
``fft_tready``        1     notch, vertical  M4     y 262.332
``feq_tvalid``        1     top              M5     x 49.644
``feq_tuser[13:0]``   14    top              M5     x 50.508 to 58.092    bit 0 at left, bit 13 at right
``feq_tdata[31:0]``   32    top              M5     x 58.860 to 73.884    bit 0 at left, bit 31 at right
``dec_tready``        1     top              M5     x 74.220
``dec_tvalid``        1     top              M5     x 74.604
``dec_tuser[13:0]``   14    top              M5     x 75.228 to 80.220    bit 0 at left, bit 13 at right
``dec_tdata[23:0]``   24    top              M5     x 80.844 to 92.220    bit 0 at left, bit 23 at right
====================  ====  ===============  =====  ====================  ==============================

The supply pins are the M9 straps, 1.6 um wide, which alternate between VDD
and VSS every 4 um and run the length of each leg. The chip's bumps land on
them (section 6). The abstract also carries, as pins of the same nets, the
ends of the M1 and M2 rails and of the M5, M6 and M8 straps where they meet
the edges of the L. The pin shapes of each layer in the routed DEF of R25
are counted below (``scripts/port_edges.py``).

=======  ===  ===  ==  ==  ==  ==
Net      M1   M2   M5  M6  M8  M9
=======  ===  ===  ==  ==  ==  ==
``VDD``  102  102  55  73  49  23
``VSS``  101  101  60  74  50  24
=======  ===  ===  ==  ==  ==  ==

3 Clocks, resets and modes
==========================

``clk`` (1.125 GHz) and ``pclk`` (250 MHz) are asynchronous. Each reset
passes a two-stage synchronizer in its own domain, so each clock must run
while its reset is low, and a reset takes effect two edges after the pin
changes (specification, section 9). What each pin must do is given in the
following table.

==================  ===========================  ===========================  ===========================
Pin                 Power-up                     Functional use               Scan shift
==================  ===========================  ===========================  ===========================
``clk``             running before ``rst_n``     889 ps period                10 ns period
                    rises
``pclk``            running before ``presetn``   4 ns period, asynchronous    10 ns period, shifts
                    rises                        to ``clk``                   chain 15
``rst_n``           low for two ``clk`` edges    high, and low resets the     high (see below)
                    or more, then high           core domain alone
``presetn``         low for two ``pclk`` edges   high, and low resets the     high (see below)
                    or more, then high           APB bridge alone
``scan_en``         0                            0                            1, and 0 in capture cycles
``scan_mode``       0                            0                            1, also in capture cycles
``scan_in[15:0]``   any constant                 any constant                 chain data
``scan_out[15:0]``  not used                     not used, toggles with its   chain data
                                                 chain's last flop
==================  ===========================  ===========================  ===========================

After ``rst_n`` rises, the memory sweep writes every address of the
single-port macros in 256 cycles, and ``fft_tready`` stays low until it
ends. ``dec_tready`` is low only while the core is in reset. While the core
is in reset or sweeping, every APB transfer ends with ``apb_pslverr = 1``
and changes nothing. The end of the sweep sets ``STATUS.CORE_RESET``, and
firmware must then write the channel vector of every group (rodeo-rfc
interface, section 3). While a domain is in reset, its inputs may take any
value and no port of it accepts a transfer (specification, section 9).

In scan shift every scan flop takes its scan input and every clock gate is
open. With ``scan_mode = 1`` each reset pin drives the reset of its domain
directly, without the synchronizer, so the tester controls the resets in
capture cycles. The tester drives every input 3 ns after the clock edge and
needs every output valid 3 ns before the next edge (``shift.sdc``).
``scan_en`` and ``scan_mode`` have no timing arcs, since both constraint
files hold them constant, so the tester must let a change of ``scan_en``
settle for a whole shift cycle before the next edge. No chain mixes the
clocks. Each scan flop passes its scan input to an inverted output, so a
chain of odd length inverts. The chains of the R25 layout are listed below,
from the header of the scan chain view (section 3.1), which traces every
link through the routed netlist.

=================================  ========  =====  ==================
Chains                             Clock     Flops  ``scan_out``
=================================  ========  =====  ==================
0, 1, 3, 4, 6, 7, 9, 10, 12, 13    ``clk``   751    inverted
2, 5, 8, 11, 14                    ``clk``   752    not inverted
15                                 ``pclk``  182    not inverted
=================================  ========  =====  ==================

The 16 chains hold all 11,350 flops of the design and the 102 spare flops
(section 8). A full load takes 752 shift cycles, 7.52 us at 100 MHz.
Chains 0 to 14 split the ``clk`` flops into strips across the die, in the
order of their ``scan_in`` pins along the bottom edge. Within a chain the
flops follow the clock tree (specification, section 10.4), and the chains
are stitched again once the spare groups stand, so each chain also holds
the spare flops of its strip.
Chain 15 holds every ``pclk`` flop and the spare flops clocked by
``pclk``. A test program takes the order of every chain from the scan
chain view (section 3.1).

3.1 Scan chain view
-------------------

``make views`` writes the chains into the hand-off folder as
``rodeo_rfc_scan.def``, which is listed in ``SHA256SUMS`` with the other
views. It is a DEF 5.8 file that holds a ``SCANCHAINS`` section alone, with
the units, separators and instance names of ``rodeo_rfc.def``, so a test
tool can read it beside the layout. ``scripts/scan_def.py`` writes it from
the flow's chain listing after it has traced every link through the
hand-off netlist, and fails without writing the file if a link does not
join the flops in the listed order, if a chain does not start at its
``scan_in`` pin or end at its ``scan_out`` pin, if a flop is listed twice
or left out, or if the flops of a chain do not share one clock port. The
hand-off check of ``make signoff`` traces the view again through the
netlist of the folder and fails if any byte differs.

Each chain is one entry of the section, with the statements below.

==========================  ==================================================
Statement                   Content
==========================  ==================================================
``- chain_N``               chain N, which shifts from ``scan_in[N]`` to
                            ``scan_out[N]``
``+ PARTITION``             the chain's shift clock, ``clk`` or ``pclk``
``+ START PIN scan_in[N]``  the chain's input pin
``+ ORDERED``               every flop of the chain from ``scan_in`` to
                            ``scan_out``, one to a line as
                            ``instance ( IN SI ) ( OUT QN )``
``+ STOP PIN scan_out[N]``  the chain's output pin
==========================  ==================================================

The comments at the head of the file name the shift constraints
(``shift.sdc``, with ``scan_en = 1`` and ``scan_mode = 1``) and give, for
every chain, its clock and shift period, its length, the inverters on its
links and whether ``scan_out`` is inverted. A chain inverts when its flops
and its link inverters add up to an odd number, because every flop passes
``SI`` to ``QN`` inverted. The layout may place inverters on a link, and
the view counts them. In the view of release 1.4 (run R25), 100 inverters
stand on the links, an even number on each, so no link inverts on its own
and the polarities of the table above hold.

4 Timing
========

The block's port budgets count from the mean clock arrival at its
registers, not from the clock pin. The mean arrival of each clock that
sign-off measured in R25 (``clock_arrival_clk_func_SS_ns`` and the like,
over every register of the clock) is given below, beside the clock tree
paths (least to greatest) of the timing models.

========  ===========  ==========================  ==============================================
Clock     Period (ps)  Mean arrival, SS / FF (ps)  Clock tree path of the views, slow / fast (ps)
========  ===========  ==========================  ==============================================
``clk``   889          277.0 / 167.0               196 to 313 / 119 to 187
``pclk``  4000         161.6 / 100.1               168 to 175 / 102 to 107
========  ===========  ==========================  ==============================================

The figures that a chip-level constraint needs are listed for each
interface in the next table, in ps: its clock's mean arrival, the
specification's budget, and the slow and fast models' setup, hold and
clock to output. They are read at 20 ps of transition on the clock and
data pins and 5 fF of load beyond the pin's own
(``scripts/liberty_table.py`` on the views and report of run R25).
Setup and hold are the greatest over the interface's pins, rise and fall,
and clock to output the latest of the late arcs and the earliest of the
early ones. The resets and scan pins have no budget in the specification,
and take from the functional constraints that of the slowest interface of
their clock. ``apb_paddr[1:0]``, which the block does not read, have no
arcs.

====================  ====  ========  =====================  ======  ==================  =================  =======================  =========================
Interface             Pins  Clock     Mean arrival, SS / FF  Budget  Setup, slow / fast  Hold, slow / fast  Clock to output, latest  Clock to output, earliest
====================  ====  ========  =====================  ======  ==================  =================  =======================  =========================
FFT inputs            99    ``clk``   277.0 / 167.0          320     217 / 102           205 / 128
FFT output            1     ``clk``   277.0 / 167.0          320                                            431 / 248                406 / 238
FEQ outputs           47    ``clk``   277.0 / 167.0          445                                            446 / 253                365 / 217
Decision inputs       39    ``clk``   277.0 / 167.0          445     -89 / -62           237 / 143
Decision output       1     ``clk``   277.0 / 167.0          445                                            392 / 230                372 / 220
APB inputs            47    ``pclk``  161.6 / 100.1          1800    439 / 232           91 / 59
APB outputs           34    ``pclk``  161.6 / 100.1          1800                                           447 / 245                264 / 153
Core reset            1     ``clk``   277.0 / 167.0          445     -110 / -72          184 / 117
APB reset             1     ``pclk``  161.6 / 100.1          1800    -54 / -39           105 / 71
Scan inputs 0 to 14   15    ``clk``   277.0 / 167.0          445     10 / -15            226 / 134
Scan input 15         1     ``pclk``  161.6 / 100.1          1800    -38 / -16           102 / 53
Scan outputs 0 to 14  15    ``clk``   277.0 / 167.0          445                                            529 / 302                368 / 215
Scan output 15        1     ``pclk``  161.6 / 100.1          1800                                           285 / 163                278 / 159
====================  ====  ========  =====================  ======  ==================  =================  =======================  =========================

A budget ``B`` of clock period ``P`` and mean arrival ``M`` leaves a setup
time at the pin of at most ``P - 27 - B - M`` and a hold time of at most
``M - 8``, since the outside path starts at the mean arrival and the
uncertainties are 27 ps for setup and 8 ps for hold. For an output it
allows a clock to output of at most ``P - 27 - B + M``, and asks for at
least ``M + 8``, since the minimum output delay is 0. These bounds are
listed below for SS and FF, in ps.

====================  ===============================  ================================
Interface             Setup or latest output, SS / FF  Hold or earliest output, SS / FF
====================  ===============================  ================================
FFT inputs            setup at most 265 / 375          hold at most 269 / 159
FFT output            latest at most 819 / 709         earliest at least 285 / 175
FEQ outputs           latest at most 694 / 584         earliest at least 285 / 175
Decision inputs       setup at most 140 / 250          hold at most 269 / 159
Decision output       latest at most 694 / 584         earliest at least 285 / 175
APB inputs            setup at most 2011 / 2073        hold at most 154 / 92
APB outputs           latest at most 2335 / 2273       earliest at least 170 / 108
Core reset            setup at most 140 / 250          hold at most 269 / 159
APB reset             setup at most 2011 / 2073        hold at most 154 / 92
Scan inputs 0 to 14   setup at most 140 / 250          hold at most 269 / 159
Scan input 15         setup at most 2011 / 2073        hold at most 154 / 92
Scan outputs 0 to 14  latest at most 694 / 584         earliest at least 285 / 175
Scan output 15        latest at most 2335 / 2273       earliest at least 170 / 108
====================  ===============================  ================================

Every figure lies within its bound, as sign-off found on its own extraction
of the same layout (in R25 every port path has at least the block's setup
slack of +32.3 ps at SS and hold slack of +9.2 ps at FF). The bounds assume
that the chip clocks the registers on the far side of each interface at the
block's mean arrival, taking the models' clock tree path as the insertion
delay behind the block's clock pin. The reset arcs bound only the wire into
the synchronizers. The models leave out path exceptions given with
``-through`` or ``-to``, and the functional constraints have none at the
ports.

The views of R13 and earlier were timed on cells alone, because the views
stage extracted the parasitics without reading them back. Their clock tree
paths of ``clk`` read 158 to 205 ps in the slow view, and their FFT input
setup (280 ps) lay 10 ps over its bound. The views from R14 on are timed
on the extracted wires, as in the tables above. The least clock tree path
of ``clk`` in the views of release 1.4 (196 ps slow, 119 ps fast) is that
of the macros, which are clocked ahead of the registers (specification,
section 10.4).

The models are of the functional mode. In scan shift every port has a
budget of 3 ns of the 10 ns cycle (``shift.sdc``), against the same mean
arrivals.

5 Constraints
=============

``func.sdc`` and ``shift.sdc`` constrain the block alone at its own ports.
Both source a Tcl file of the sign-off command
(``source /opt/signoff/sdc.tcl``) and set every port budget on
``[at_mean_arrival clk]`` or ``[at_mean_arrival pclk]``. Once the clock
tree is built, that procedure returns ``-clock CLOCK -reference_pin PIN``,
where ``PIN`` is the clock pin of the register nearest the clock's mean
arrival at every corner, so the budget counts from the mean arrival. Before
the tree it returns ``-clock CLOCK`` alone.

The Tcl variable ``::clock_tree_built`` switches between the two. Set to 1
before the SDC is read, it makes the SDC propagate both clocks and
``at_mean_arrival`` measure the mean. Unset or 0, the clocks stay ideal and
the budgets count from the ideal edge. A flow that reads these files must
do the following:

- Provide that file at that path, which works in OpenROAD and OpenSTA, or
  replace the ``source`` line and the two ``at_mean_arrival`` calls with
  ``-clock clk`` and ``-clock pclk``. Those count the budgets from the clock
  pin, so the mean arrival of section 4 must then be added to every input
  delay and taken from every output delay, or a register at the mean must
  be named with ``-reference_pin``.
- Load the netlist, the kit's Liberty, the macros' Liberty and the SPEF
  before it reads the SDC, because ``at_mean_arrival`` times the design to
  find the mean. The macro derates name ``*/fakeram_256x128`` and
  ``*/fakeregfile_128x64``, and match nothing without those libraries.
- Set no input delay again, later, on a port that already has one with a
  reference pin. The file stops with an error there, because the timer
  fails later when such a delay is replaced.

At the chip, where the block is a cell of its Liberty views, these files
are not read, and the bounds of section 4 take their place.

6 Power and static drop
=======================

The power of the block at SS is listed below, from sign-off's power check
of R25 on the activity of the testbench's ``workload`` run (four symbols at
70% of cycles, adaptation on) in the functional mode. The activity comes
from a simulation without cell delays, so glitch power is left out. At
0.63 V the total is 88 mA per rail. Power was analysed at SS only.

=============================  ==========
Part                           Power (mW)
=============================  ==========
Total (estimate)               55.2
Macros (ten SRAMs, estimate)   37.7
Standard cells                 17.6
of which the clock network     3.9
of which registers             8.5
of which other logic           5.2
Leakage, included above        2.1
=============================  ==========

The spare cells draw about 0.17 mW of it, most in the clock pins of the
102 spare flops, by the flow's timer (specification, section 10.5).

The supply pins are the M9 straps of section 2. Static drop was signed off
with the bump pattern below (``signoff/power_sources.toml``, written by
``scripts/power_sources.py`` from the routed DEF). It places one VDD and one
VSS bump every 50 um in each direction, VSS 25 um above VDD in the same
columns, with a VDD bump over the centre of the delay-line macros at
(90.418, 165.84) um. A VDD bump then carries about 6.7 mA and a VSS bump
7.3 mA. Each bump is a 16 um pad that feeds every M9 strap
of its rail under it at a point every 2 um. Bumps over the notch feed
nothing.

======  ===========================  ==============================  =====  ===========
Rail    Bump columns, x (um)         Bump rows, y (um)               Bumps  Feed points
======  ===========================  ==============================  =====  ===========
VDD     40.418, 90.418, 140.418      15.84 to 215.84, every 50       13     216
VSS     40.418, 90.418, 140.418      40.84 to 240.84, every 50       12     234
======  ===========================  ==============================  =====  ===========

With that pattern the block's own drop is 1.16% of VDD (7.29 mV), at a
repair inverter beside the pin edge of the delay-line macros, and 0.75% of
VSS (4.72 mV), at the upper delay-line macro (R25).

On the chip, an instance sees the bump grid at another offset, and a
mirrored instance at yet another, since the grid is regular. The bump grid
was therefore moved by the offsets below (x across, y up, in um from the
signed-off alignment), with sign-off's IR check alone
(``make ir-offset``). Each cell gives the drop of VDD, then VSS, in percent
of the supply at SS.

=====  ==========  ==========  ==========  ==========
x / y  0           12.5        25          37.5
=====  ==========  ==========  ==========  ==========
0      1.16, 0.75  1.33, 0.82  1.32, 0.96  1.27, 0.88
6.25   2.23, 0.81  2.20, 0.88  2.26, 1.05
12.5   2.26, 2.09  2.25, 2.05  2.27, 2.10  2.25, 2.05
18.75  1.99, 1.81
25     1.66, 1.45  1.66, 1.43  1.70, 1.50  1.62, 1.42
37.5   1.00, 1.10  1.19, 1.11  1.25, 1.20  1.11, 1.14
=====  ==========  ==========  ==========  ==========

The table comes from run D2 (``make ir-sweep``, which prints it with
``scripts/ir_table.py``) on the layout of release 1.4, beside the release
run R26. The worst offset is (12.5, 25), with 2.27% of VDD and 2.10% of
VSS, against (12.5, 0) with 2.25% and 2.08% on release 1.3 (run D1), and
every sampled offset stays under 2.5%. The drop depends mainly on x and is
worst at the delay-line macros, where the VDD column nearest to them falls
over the notch, which the FFT block owns. It varies by up to 0.25% with y.
The grid was sampled every 12.5 um, and every 6.25 um in x where the drop
peaks. The drop between samples was not computed.

The block's drop adds to that of the chip's grid, so each instance takes
its own drop out of the chip's 2.5% per rail, and leaves the rest to the
chip's grid, as listed below. Any offset and either orientation on the 50
um bump grid can be used with this bump pattern, with the chip's share
taken from the worst row.

=======================================  ====================  ====================
Bump alignment                           Block, VDD / VSS (%)  Chip, VDD / VSS (%)
=======================================  ====================  ====================
signed off (R25)                         1.16 / 0.75           1.34 / 1.75
worst of the sweep (12.5, 25), run D2    2.27 / 2.10           0.23 / 0.40
=======================================  ====================  ====================

7 Estimates and known limits
============================

The figures that rest on estimates, and the known limits of the design, are
listed below with the section of the specification that says more.

=====================  ==========================================================  ===============
Item                   Estimate or limit                                           Specification
=====================  ==========================================================  ===============
SRAM timing            The macros have typical views only. The constraints         11.1
                       derate them by 10% early and late in place of 5%, and
                       every path through a macro is an estimate.
SRAM power and drop    Macro power (37.7 mW in R25) is Liberty's clock-pin         11.5
                       energy of the typical view, so the power and the static
                       drop of section 6 are estimates.
Lost decisions         More than seven consecutive lost decisions during an        5.1
                       unbroken run of tones can also drop later decisions,
                       until idle cycles let the queue drain.
Decision latency       The slicer must return each decision within 112 cycles of   3.2, 5.1
                       the edge at which the FEQ samples the tone. An entry that
                       waits 126 cycles retires as missing.
Weight refresh         With one solver lane a group's weights are refreshed every  8
                       second symbol. The rule holds when symbols start no
                       sooner than 20,480 cycles apart and a group's next tone
                       comes no sooner than 4,608 cycles after the retire of
                       the last entry of its previous run (its decision or its
                       time-out).
=====================  ==========================================================  ===============

8 Spare cells and metal-only fixes
==================================

The layout holds 51 groups of spare cells, so that a functional fix found
after the block has gone to the chip can change metal and vias only. The
plan, its reasons and its costs are in the specification, section 10.5.
Each group ``spare_NN`` holds the 15 cells below, named
``spare_NN_KIND``. Every input is tied low through the group's tie cell and
every gate output is open. The gates and tie cells are ``dont_touch`` in the
database.

=========  ========================  ===========================================
Kind       Cell                      Connection in the layout
=========  ========================  ===========================================
``flop0``  ``SDFHx1_ASAP7_75t_L``    ``CLK`` on a ``clk`` leaf, ``SE`` on
                                     ``scan_en``, ``SI`` and ``QN`` on a chain,
                                     ``D`` tied low
``flop1``  ``SDFHx1_ASAP7_75t_L``    as ``flop0``, on ``pclk`` where the table
                                     below says so
``nand0``  ``NAND2x1_ASAP7_75t_L``   inputs tied low, output open
``nand1``  ``NAND2x1_ASAP7_75t_L``   inputs tied low, output open
``nor0``   ``NOR2x1_ASAP7_75t_L``    inputs tied low, output open
``nor1``   ``NOR2x1_ASAP7_75t_L``    inputs tied low, output open
``inv0``   ``INVx1_ASAP7_75t_L``     input tied low, output open
``inv1``   ``INVx1_ASAP7_75t_L``     input tied low, output open
``aoi0``   ``AOI22x1_ASAP7_75t_L``   inputs tied low, output open
``aoi1``   ``AOI22x1_ASAP7_75t_L``   inputs tied low, output open
``oai0``   ``OAI22x1_ASAP7_75t_L``   inputs tied low, output open
``oai1``   ``OAI22x1_ASAP7_75t_L``   inputs tied low, output open
``xor``    ``XOR2x1_ASAP7_75t_L``    inputs tied low, output open
``buf``    ``BUFx4_ASAP7_75t_L``     input tied low, output open
``tie``    ``TIELOx1_ASAP7_75t_L``   drives the group's tie net
=========  ========================  ===========================================

The groups of release 1.4 are listed below, with the centre of each
group's planned box in um from the lower-left corner of the block, the
unit with the most registers within 18 um, and the clocks of its two
flops (``scripts/spare_table.py`` on the flow's listing
``results/spare_groups.txt``). The legal cells of a group lie within
about 2 um of its centre. Every register of the design lies within 18.4 um
of a whole group (``make spares``, run R25).

============  ======  ======  ================  =================
Group         x (um)  y (um)  Unit nearby       Flop clocks
============  ======  ======  ================  =================
``spare_00``  21.0    3.0     ``u_ch_mem``      ``clk``
``spare_01``  71.0    3.0     ``u_lane[0]``     ``clk``
``spare_02``  169.0   3.0     ``u_cov_mem``     ``clk``
``spare_03``  131.0   7.0     ``u_cov_mem``     ``clk``
``spare_04``  103.0   15.0    ``u_lane[0]``     ``clk``, ``pclk``
``spare_05``  21.0    25.0    ``u_ch_mem``      ``clk``
``spare_06``  77.0    25.0    ``u_lane[0]``     ``clk``
``spare_07``  131.0   25.0    ``u_sched``       ``clk``
``spare_08``  71.0    27.0    ``u_lane[0]``     ``clk``
``spare_09``  129.0   35.0    ``u_merge``       ``clk``
``spare_10``  99.0    47.0    ``u_lane[0]``     ``clk``
``spare_11``  101.0   47.0    ``u_lane[0]``     ``clk``
``spare_12``  133.0   47.0    ``u_merge``       ``clk``
``spare_13``  79.0    57.0    ``u_lane[0]``     ``clk``
``spare_14``  21.0    59.0    ``u_ch_mem``      ``clk``, ``pclk``
``spare_15``  131.0   59.0    ``u_merge``       ``clk``
``spare_16``  21.0    61.0    ``u_ch_mem``      ``clk``, ``pclk``
``spare_17``  131.0   65.0    ``u_merge``       ``clk``
``spare_18``  45.0    69.0    ``u_sched``       ``clk``
``spare_19``  129.0   69.0    ``u_merge``       ``clk``
``spare_20``  79.0    75.0    ``u_residual``    ``clk``, ``pclk``
``spare_21``  111.0   81.0    ``u_covariance``  ``clk``
``spare_22``  131.0   83.0    ``u_covariance``  ``clk``
``spare_23``  27.0    95.0    ``u_apb``         ``clk``, ``pclk``
``spare_24``  81.0    95.0    ``u_residual``    ``clk``
``spare_25``  149.0   95.0    ``u_covariance``  ``clk``
``spare_26``  57.0    101.0   ``u_residual``    ``clk``, ``pclk``
``spare_27``  65.0    107.0   ``u_residual``    ``clk``, ``pclk``
``spare_28``  91.0    113.0   ``u_residual``    ``clk``
``spare_29``  101.0   115.0   ``u_residual``    ``clk``
``spare_30``  113.0   115.0   ``u_residual``    ``clk``
``spare_31``  127.0   115.0   ``u_delay``       ``clk``
``spare_32``  145.0   115.0   ``u_covariance``  ``clk``
``spare_33``  35.0    121.0   ``u_sched``       ``clk``
``spare_34``  35.0    127.0   ``u_sched``       ``clk``
``spare_35``  77.0    139.0   ``u_delay``       ``clk``
``spare_36``  35.0    143.0   ``u_sched``       ``clk``
``spare_37``  67.0    157.0   ``u_delay``       ``clk``
``spare_38``  35.0    161.0   ``u_sched``       ``clk``
``spare_39``  71.0    173.0   ``u_delay``       ``clk``
``spare_40``  35.0    175.0   ``u_sched``       ``clk``
``spare_41``  67.0    187.0   ``u_weight``      ``clk``
``spare_42``  21.0    195.0   ``u_wt_mem``      ``clk``
``spare_43``  55.0    197.0   ``u_weight``      ``clk``
``spare_44``  83.0    205.0   ``u_weight``      ``clk``
``spare_45``  51.0    223.0   ``u_weight``      ``clk``
``spare_46``  77.0    223.0   ``u_weight``      ``clk``
``spare_47``  21.0    229.0   ``u_wt_mem``      ``clk``
``spare_48``  77.0    229.0   ``u_weight``      ``clk``
``spare_49``  71.0    247.0   ``u_weight``      ``clk``
``spare_50``  59.0    251.0   ``u_weight``      ``clk``
============  ======  ======  ================  =================

A fix in metal is a patch of the RTL (a unified diff, as
``eco/counter_clear.patch``) mapped onto these spares on the routed
database. The stage that does it made release 1.3 on the layout of
release 1.2: ``scripts/eco_patch.py`` finds the registers that the patch
changes or adds and the logic cones that drive them against the routed
netlist, by random simulation with the registers cut open, and checks the
patch by splicing it into that netlist. The patch is mapped onto the spare
gates' functions alone (``scripts/spare_liberty.py``), and
``flow/eco_metal.tcl`` puts each new register and gate on the nearest free
spare of its kind, reconnects the pins, routes the touched nets again,
repairs hold on spare buffers, and writes the views. Sign-off's frozen
check then holds the fixed layout to the base's DEF. The stage and its
cases stay in the tree, and run with the Makefile of commit 43a808d, whose
base is release 1.2 (``base/``). The present build lays the block out
from rtl/ and does not run them. A fix of release 1.4 would take this
layout's routed database and this release's RTL as its base.

Two flops and about twelve gates a group allow a fix of two register bits
in one place, and wider fixes take the groups around it. A fix that needs
a cell that no group holds, or more spares than stand within reach, needs
the base layers again.
