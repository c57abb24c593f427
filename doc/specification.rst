.. ============================================================================
.. specification.rst : rodeo-rfc block specification
.. ============================================================================

==============================
rodeo-rfc block specification
==============================

1 Design
========

rodeo-rfc cancels radio-frequency interference and crosstalk on one MGfast
line port. Each FFT tone carries three receive ports: the pair's
differential mode (port 0), its common mode (port 1) and a reference sensor
(port 2). The block combines them with per-group weights and sends one tone to
the FEQ. The slicer returns a decision for every output tone. The block then
forms the residual of the three ports, accumulates its covariance over each
group of 32 tones, merges the sum into a stored covariance, and solver lanes
refresh the group's weights from the covariance and the channel vector that
firmware writes.

The block is one flat level named ``rodeo_rfc``. It runs at 1.125 GHz
(889 ps) at the SS corner, 0.63 V, 100 C, and holds ten SRAM macros. The
only parameter is ``LANES`` (1 to 3), the number of solver lanes. The value
chosen from the trial synthesis is given in section 12.

Tones arrive at one per cycle at most. An MGfast symbol carries 16,384 tones
at about 48,000 symbols per second, which fills 70% of the cycles.

2 Notation
==========

All arithmetic is on two's complement integers. A complex value is packed
with the real part in the low half of its field. The operators below are used
throughout.

=================  ==========================================================
Operator           Meaning
=================  ==========================================================
``rnd(x, k)``      ``floor((x + 2**(k-1)) / 2**k)`` for k >= 1, round half up;
                   ``x`` for k = 0; ``x * 2**(-k)`` for k < 0
``satN(x)``        x clamped to ``[-2**(N-1), 2**(N-1) - 1]``
``conj(a)``        ``(a.re, satN(-a.im))`` at the width of ``a``
``a * b``          complex product, exact: re = ar*br - ai*bi,
                   im = ar*bi + ai*br
``|a|**2``         ``a.re**2 + a.im**2``, exact
=================  ==========================================================

Every intermediate sum not marked with ``sat`` is exact at the width that
the hardware gives it, so it cannot overflow. Each narrowing is written as
``rnd`` followed by ``sat``.

3 Interfaces and tone ordering
==============================

The ports and registers are specified in the interface document
(rodeo-rfc interface, sections 1 and 4). This section gives the rules of
traffic that the function depends on.

3.1 Tones
---------

A tone is accepted at a rising edge of ``clk`` where ``fft_tvalid`` and
``fft_tready`` are both 1. ``fft_tuser`` is the tone index ``t``. The group of
the tone is ``g = t[13:5]`` and its place in the group is ``t[4:0]``.

The FFT sends the tones of one symbol in increasing index order. The 32 tones
of a group arrive on consecutive cycles. Idle cycles may fall between groups.
A symbol starts at the first tone accepted after a core reset and at every
tone whose index is not greater than the index of the tone accepted before
it. The block counts symbols with a 2-bit symbol count ``s``, which is 0 for
the first symbol after a core reset and wraps.

3.2 Decisions
-------------

A decision is accepted at a rising edge of ``clk`` where ``dec_tvalid`` and
``dec_tready`` are 1. ``dec_tdata`` holds ``d``, complex 12-bit, and
``dec_tuser`` the tone index it answers. The slicer returns one decision for
each output tone, in order, and each is accepted within 112 cycles after the
edge at which the FEQ samples the tone.

4 Tone path
===========

4.1 Function
------------

For each accepted tone with ports ``y0, y1, y2`` (complex 14-bit) the block
sends one tone

``z = sat16(rnd(conj(m0)*y0 + conj(m1)*y1 + conj(m2)*y2, E))``

to the FEQ, where ``m0, m1, m2`` (complex 16-bit) and ``E`` (5-bit unsigned,
0 to 31) are the weight set of the tone's group, and ``sat16`` and ``rnd``
act on the real and imaginary parts alone. The sum of the three products is
exact (34 bits). The conjugate is taken in the weight unit and nowhere else.
The stored weights are ``w`` of the combiner ``w^H y``.

The swept weight set is the pass-through set: ``m0 = 16384 + 0j``,
``m1 = m2 = 0``, ``E = 14``, tag 0. With it, ``z = y0``.

4.2 Weight read
---------------

A weight set is read from the weight memory at the first tone of each group
run, which is a tone whose group differs from the held group, a tone that
starts a symbol, or the first tone after a core reset (the held group carries
a valid bit that the reset clears). The set read is held in the tone path's
own weight register and serves every later tone until the next read. Nothing
else loads that register.

4.3 Pipeline
------------

The tone path is fixed at 8 cycles and never stalls. A tone accepted at
edge ``n`` is presented on ``feq_tvalid``, ``feq_tdata`` and ``feq_tuser``
after edge ``n + 7``, so the FEQ samples it at edge ``n + 8``. ``feq_tuser``
carries the tone index unchanged.

=======  =====================================================================
Cycle    Work
=======  =====================================================================
0        input register at the pins
1        group compare, weight memory address and enable
2        weight memory access, weight register beside the macro
3 to 4   twelve 16 x 14 real products, pipelined
5        sum of the three complex products
6        shift by ``E``, round half up, saturate to 16 bits
7        output register at the pins
=======  =====================================================================

5 Adaptation loop
=================

5.1 Delay line and decision matching
------------------------------------

Every accepted tone enters the delay line as an entry holding its ports,
its tone index, its symbol count and the edge at which it was accepted
(``a``). The delay line holds 128 entries. The rule below keeps at most 126
live, so it never overflows.

Decisions wait in a decision queue of 8 entries. At each rising edge ``c`` the
matcher does at most one of the following steps, in priority order, where
``E`` is the oldest live entry that is eligible (``c - a >= 4``) and ``D`` is
the decision at the head of the queue:

1. ``D`` exists, ``E`` exists and ``D.index = E.index``: ``E`` retires as
   matched with ``d = D.d``, and ``D`` leaves the queue.
2. ``E`` exists and ``c - a >= 126``: ``E`` retires as missing (time-out).
3. ``D`` and ``E`` exist and ``D`` is after ``E``: ``E`` retires as missing.
4. ``D`` exists, and ``E`` does not exist or ``D`` is before ``E``: ``D`` is
   dropped.

``D`` is after ``E`` when ``(D.index - E.index) mod 16384`` lies in 1 to
8191, and before it otherwise. A decision accepted at edge ``c`` joins the
queue after the step of edge ``c``. If the queue is then full, the new
decision is dropped. Each missing entry increments the missing counter and
each dropped decision the dropped counter.

Up to seven consecutive lost decisions cost only their own entries. A longer
loss during an unbroken run of tones can also drop later decisions, until
idle cycles let the queue drain.

A decision accepted at an edge where ``fft_tready`` is 0 (while the memory
sweep runs, section 7) is discarded and not counted. A core reset empties the delay line and the queue.

5.2 Residual
------------

Each retired entry with ports ``y`` and, if matched, decision ``d`` gives the
residual of each port ``k``:

``e_k = sat10(rnd(y_k * 2**11 - h_k * d, 16))``

per real and imaginary part, where ``h_k`` (complex 16-bit) is the channel
vector of the entry's group. A full-scale port sample alone gives at most 256
per component, so received interference cannot saturate the sum of a group,
while ``y - h d`` can reach the 10-bit limit. A missing entry has no residual.

The channel vector is read from the channel memory at the first retired entry
of each group run. A firmware channel write therefore takes effect at the
next run of that group.

5.3 Outer product and accumulator
---------------------------------

The outer product of a matched entry has nine real values:

=====  ======================================================  ==========
Index  Value                                                   Width
=====  ======================================================  ==========
0      ``P00 = |e0|**2``                                       21 bits
1      ``P11 = |e1|**2``                                       21 bits
2      ``P22 = |e2|**2``                                       21 bits
3, 4   ``P01 = e0 * conj(e1)``, real and imaginary             21 bits
5, 6   ``P02 = e0 * conj(e2)``, real and imaginary             21 bits
7, 8   ``P12 = e1 * conj(e2)``, real and imaginary             21 bits
=====  ======================================================  ==========

A missing entry has an outer product of zero. Eighteen 10 x 10 products form
the nine values.

Entries retire in tone order. A group is identified by its symbol count and
group number. The group opens at its first retired entry, which loads its
outer product into the nine 24-bit sums. Each later entry of the group adds
its outer product in one cycle, ``S_i = sat24(S_i + P_i)``. The group closes
when its entry with ``t[4:0] = 31`` retires, or when an entry of another
group retires, which opens that group in the same cycle. A closed group that
had at least one matched entry is handed to the merge. One with none is
discarded.

The accumulator loop is never split into partial sums. Its order of
saturation is the order of the tones.

5.4 Merge
---------

The merge updates the stored covariance ``R`` of the group with its sum
``S``, entry by entry:

``R_i = sat24(R_i + rnd(S_i - R_i, lambda))``, with ``lambda = FORGET + 1``

where ``S_i - R_i`` is exact (25 bits) and ``FORGET`` (0 to 7) is the value of
the symbol the group belongs to (section 6). The merge is done only when
``ADAPT_EN`` of that symbol is 1. It reads ``R`` from the covariance memory,
writes the result back, and then puts the group and its symbol count into
the solver queue. With ``LANES = 1`` only groups whose parity ``g[0]`` equals
the symbol count's parity ``s[0]`` enter the queue.

A sum whose symbol has ``ADAPT_EN = 0`` is ignored and not counted, and
does not restart the spacing below. The merge takes a new group sum 8 cycles
after the last sum it took at the earliest. A sum that arrives sooner is
dropped and counted by the overrun counter. A group that finds the solver
queue full is merged, but not queued, and is counted too. How many groups
find the queue full depends on the lane's time for each solve, which is
bounded only from above, so that count is not specified. Neither happens in
traffic that keeps to section 3.

5.5 Solver queue
----------------

The solver queue is a FIFO of 128 entries, served in merge order. With two
lanes at most 103 groups wait (section 11), and with one lane 52. Each free
lane takes the group at the head.

5.6 Solver lane
---------------

A lane reads ``R`` and ``h`` of its group and computes the weight set by the
steps below, which define every result bit. Values are signed unless marked.
A step that says *skip* ends the solve: the weight memory is not written and
the pivot counter is incremented.

Load and normalize
  ``A_kk = sat24(R_kk + LOAD)`` for k = 0, 1, 2 with ``LOAD`` (16-bit
  unsigned) of the group's symbol. The upper entries ``A_01 = R01``,
  ``A_02 = R02``, ``A_12 = R12``, and the lower ones are their conjugates
  (24-bit).
  ``mx = max(A_00, A_11, A_22)``. If ``mx <= 0``: skip.
  ``n = 22 - floor(log2(mx))``, 0 to 22. Every entry becomes
  ``a = sat24(A * 2**n)``, so the largest diagonal entry lies in
  ``[2**22, 2**23)``.

Reciprocal square root ``rsqrt(p)``, for ``1 <= p < 2**23``
  ``j = ceil((22 - floor(log2(p))) / 2)``, 0 to 11, and ``q = p * 2**(2j)``,
  which lies in ``[2**22, 2**24)``.
  The seed index is ``i = q[21:17]`` if ``q < 2**23`` and
  ``i = 32 + q[22:18]`` otherwise. The seed ``y0 = SEED[i]`` (16-bit
  unsigned) is given in section 5.7.
  One Newton step:
  ``u = rnd(y0 * y0, 16)``, ``v = rnd(q * u, 22)``, ``c = 196608 - v``,
  ``y1 = rnd(y0 * c, 17)``.
  The result is the pair ``r = (y1, j)``, 17-bit unsigned and 4-bit.
  ``mulr(x, r) = sat32(rnd(x * y1, 16 - j))`` scales a real ``x`` by ``r``,
  and a complex ``x`` part by part.

Factor
  ``p0 = a00``. If ``p0 <= 0``: skip. ``r0 = rsqrt(p0)``.
  ``L10 = sat24(mulr(a10, r0))``, ``L20 = sat24(mulr(a20, r0))``.
  ``p1 = sat24(a11 - rnd(|L10|**2, 22))``. If ``p1 <= 0``: skip.
  ``r1 = rsqrt(p1)``.
  ``t = sat24(a21 - rnd(L20 * conj(L10), 22))``, part by part.
  ``L21 = sat24(mulr(t, r1))``.
  ``p2 = sat24(sat24(a22 - rnd(|L20|**2, 22)) - rnd(|L21|**2, 22))``.
  If ``p2 <= 0``: skip. ``r2 = rsqrt(p2)``.

Forward substitution ``L z = h``
  ``z0 = mulr(h0, r0)``.
  ``z1 = mulr(sat32(h1 - rnd(L10 * z0, 22)), r1)``.
  ``z2 = mulr(sat32(sat32(h2 - rnd(L20 * z0, 22)) - rnd(L21 * z1, 22)), r2)``.

Back substitution ``L^H w = z``
  ``w2 = mulr(z2, r2)``.
  ``w1 = mulr(sat32(z1 - rnd(conj(L21) * w2, 22)), r1)``.
  ``w0 = mulr(sat32(sat32(z0 - rnd(conj(L10) * w1, 22)) - rnd(conj(L20) * w2, 22)), r0)``.
  Here ``conj`` acts at 24 bits and ``rnd`` on the real and imaginary parts
  of each exact complex product alone.

Pack
  ``b`` is the smallest width such that all six parts of ``w0, w1, w2`` lie
  in ``[-2**(b-1), 2**(b-1))`` (1 to 32). ``E0 = 42 - n - b``,
  ``E = min(max(E0, 0), 31)``, ``sh = 26 - n - E``. Each part becomes
  ``m = sat16(rnd(w, sh))``. The weight word holds ``m0, m1, m2``, ``E`` and
  the symbol count of the solve as its tag.

The stored weights then equal ``2**-4 * A**-1 * h`` in the units of ``R``
and ``h``, up to rounding. The fixed gain of ``2**-4`` keeps typical noise
levels inside the range of ``E``.

In traffic that keeps to section 3, a lane takes at most 80 cycles from its
read of ``R`` to its weight write. Other traffic, such as runs of one tone
per group, can keep the weight bank busy for longer, and the write then
waits for a free cycle (rodeo-rfc interface, section 4).

5.7 Seed table
--------------

``SEED[i] = floor(65536 / sqrt(x_i) + 0.5)`` with ``x_i = 1 + (i + 0.5) / 32``
for i = 0 to 31 and ``x_i = 2 + (i - 32 + 0.5) / 16`` for i = 32 to 63. The
values, in decimal, are listed below, eight to a row.

.. include:: seed_table.rst

6 Configuration per symbol
==========================

``CTRL`` is double-buffered. Firmware writes the shadow copy. At the first
tone of each symbol the block copies the shadow into the symbol's own
setting, kept in a table of four entries indexed by the symbol count. A write
therefore applies from the first symbol whose first tone is accepted after the
access completes. For a first tone accepted during the access the order is
free. Every merge, solve and stale check uses the setting of the symbol its
data came from. A core reset clears the shadow and the table.

7 Memories
==========

The ten macros are listed in the following table. ``g`` is the group.

===========  =====================  =====  =========================================  ===========================
Memory       Macro                  Count  Organization                               Users, in priority order
===========  =====================  =====  =========================================  ===========================
Covariance   fakeram_256x128        4      bank ``g[0]``, address ``g[8:1]``,         merge, lanes
                                           two macros wide, 216 of 256 bits
Channel      fakeram_256x128        2      bank ``g[0]``, address ``g[8:1]``,         residual, firmware, lanes
                                           96 of 128 bits
Weights      fakeram_256x128        2      bank ``g[0]``, address ``g[8:1]``,         weight unit, lanes, firmware
                                           103 of 128 bits
Delay line   fakeregfile_128x64     2      side by side, 128 bits, both ports on      input, matcher
                                           ``clk``
===========  =====================  =====  =========================================  ===========================

The word layouts are given below, from bit 0 upwards.

=============  ================================================================
Word           Fields
=============  ================================================================
Covariance     ``R00, R11, R22, R01.re, R01.im, R02.re, R02.im, R12.re,
               R12.im``, 24 bits each; bits 255:216 are 0
Channel        ``h0, h1, h2``, complex 16-bit each; bits 127:96 are 0
Weights        ``m0, m1, m2`` (complex 16-bit each), ``E`` in 100:96, tag in
               102:101; bits 127:103 are 0
Delay line     ``y0, y1, y2`` in 83:0, tone index in 97:84, symbol count in
               99:98, accept edge (low 8 bits of a cycle count) in 107:100
=============  ================================================================

After a core reset the memory sweep writes every address of every
single-port macro in 256 cycles: covariance and channel to zero, weights to
the pass-through set with tag 0. ``fft_tready`` stays low until it ends.

A lane's weight write that meets the weight unit's read of the same bank
waits in a holding register beside the macro and is written in the next free
cycle. Lane reads of the covariance and channel memories wait for free
cycles in the same way.

8 Refresh rule and stale weights
================================

The weights that a group's tones use in symbol ``s + 1`` are those solved
from the covariance merged for that group in symbol ``s``. With ``LANES = 1`` a
group is solved only in symbols of its own parity and keeps its weights for
two symbols. The rule holds when a group's next tone comes no sooner than
4,608 cycles after the last decision of its previous run, which the MGfast
symbol period (23,437 cycles) gives.

At each weight read (section 4.2) in symbol ``s`` the tag ``x`` of the word is
checked. The read is stale if ``(s - x) mod 4`` is greater than 1 (2 with
``LANES = 1``) while ``ADAPT_EN`` is 1 in symbol ``s`` and in the one
(two with ``LANES = 1``) before it. Each stale read increments the stale
counter.

9 Clocks, resets and modes
==========================

The two clocks ``clk`` and ``pclk`` are asynchronous. The modes are listed
below.

======  =========  =========  ============================================
Mode    ``clk``    ``pclk``   Case analysis
======  =========  =========  ============================================
func    0.889 ns   4.0 ns     ``scan_en = 0``, ``scan_mode = 0``
shift   10 ns      10 ns      ``scan_en = 1``, ``scan_mode = 1``
======  =========  =========  ============================================

Each reset pin passes a two-stage synchronizer in its own domain, and every
other flop takes a synchronous reset from it. Assertion and release both take
effect two edges after the pin changes, so the clock must run during reset.
With ``scan_mode = 1`` the synchronizer output is replaced by the pin.

In cycles: if ``rst_n`` is first sampled low at edge ``n``, every core flop is
cleared at edge ``n + 2``. A tone accepted at edge ``n`` or later is lost,
and from edge ``n + 2`` on ``feq_tvalid``, ``fft_tready`` and ``dec_tready``
are 0. Tones already in the tone path leave it normally up to that edge, so
the FEQ may still sample a tone at edges ``n + 1`` and ``n + 2``. The APB
domain behaves the same with ``presetn`` on ``pclk``.

A core reset alone clears the core pipeline, the register file, the delay
line, the decision queue, the accumulator and the solver queue, then runs the
memory sweep. ``fft_tready`` is low until the sweep ends. ``dec_tready`` is
low only while the core is in reset. A core-ready level, low from core reset
until the sweep ends, crosses into the ``pclk`` domain through a
synchronizer. While it is low the APB bridge ends every access, one already
waiting included, with ``apb_pslverr = 1``, and nothing changes. The end of
every sweep sets the sticky ``STATUS.CORE_RESET`` bit.

An APB reset alone clears only the bridge's handshake state. The core keeps
running with its configuration. The bridge's address, data and channel
staging registers have no reset, so a transfer in flight is either finished
with its own data or dropped, never done with corrupt data.

Every clock gate's enable includes the synchronized reset of its domain.

10 Floorplan
============

The block is an L: a bounding box of width W and height H (H about 1.4 W)
with its upper-right quadrant removed for the FFT block. The long leg is the
left half, the short leg the lower-right quadrant.

======  ===============================  =======================================================
Region  Place                            Contents
======  ===============================  =======================================================
A       upper-left, far end of long leg  input, weight unit, weight macros, delay line,
                                         residual, outer product and accumulator
B       lower-left, the corner           merge, covariance bank 0, channel macros, scheduler,
                                         register file, APB bridge
C       lower-right, the short leg       solver lanes, covariance bank 1
======  ===============================  =======================================================

FFT pins stand on the notch's vertical inner edge, FEQ and decision pins on
the top edge of the long leg, and APB, clocks, resets and scan pins on the
bottom edge. Signals route on M1 to M7, and M8 and M9 carry power.

11 Budgets
==========

11.1 Timing
-----------

The main timing budgets at the slow corner are derived in the following
table. Setup uncertainty is 27 ps and on-chip variation 5% early and late.

==========================================  ===================================
Path                                        Budget
==========================================  ===================================
Register to register                        889 - 27 = 862 ps, less 5% OCV
FFT input to register                       889 - 320 - 27 = 542 ps
Decision input to register                  889 - 445 - 27 = 417 ps
Register to FEQ output                      889 - 445 - 27 = 417 ps
APB input to register, register to output   4,000 - 1,800 - 27 = 2,173 ps
SRAM read to the register beside the macro  218 ps x 1.10 + wire + setup,
                                            about 300 ps
==========================================  ===================================

The accumulator loop (register, 24-bit saturating add, load multiplexer,
register) and the tone path carry no timing exception.

11.2 Solver queue
-----------------

Groups close every 32 cycles during a burst of tones. Two lanes at 80 cycles
retire one group every 40 cycles, so at the end of a symbol's 16,384 tones
``512 - 16,384 / 40 = 103`` groups wait, and the last is solved about 4,100
cycles after its decisions. One lane under the parity rule leaves 52 waiting.
The 128-entry queue covers both. Three lanes never let more than a few wait.

11.3 Delay line
---------------

An entry lives at most 126 cycles (section 5.1), and one enters each cycle
at most, so at most 126 of the 128 entries are live.

11.4 Area
---------

The macros take ``8 x 1,404.5 + 2 x 280.9 = 11,798`` um2. The outline is set
so that standard cells after scan insertion and macros fill 54% of the L. The
measured cell counts and the resulting outline are recorded in section 12.

11.5 Power and static drop
--------------------------

Liberty's clock-pin energy gives 3.03 mW for each 256x128 macro and 6.05 mW
for each 128x64 at 1.125 GHz, since the macro clocks are never gated. That
is at least the 3 mW and 2 mW at full access that the analysis must count, so
no macro power is added on top, and the macros draw at least
``8 x 3 + 2 x 2 = 28`` mW. The logic is estimated at about 20 mW. The grid
feeds every bump over its 16 um pad on wide M8 and M9 straps, aiming at 2%
of static drop against the 2.5% limit.

12 Sizing
=========

The trial synthesis counted the cells of each unit, with two lanes and every
register kept. The counts below come from the first full synthesis (the
netlist of run R01), before the lane rework and the trimming of registers
that served no function.

===============  ======  =====  ===============
Instance         Cells   Flops  Area (um2)
===============  ======  =====  ===============
u_input          263     176    59
u_weight         10,683  1,279  1,480
u_delay          2,398   791    964 with macros
u_residual       6,772   976    980
u_covariance     6,002   893    844
u_merge          3,771   895    582
u_sched          3,643   1,936  803
u_lane[i]        13,280  1,431  1,754
u_regs           889     292    141
u_apb            1,256   439    209
memory wrappers  3,724   1,952  arbiters only
===============  ======  =====  ===============

With two lanes the netlist had 66,996 cells (run R01), against the planned
50,000. One lane removes about 13,000, so ``LANES`` is set to 1, which comes
nearest the plan. The refresh rule of section 8 for one lane then applies,
and the solver queue holds at most 52 groups. After the lane rework and the
RTL freeze the synthesized netlist has 50,768 cells, 10,760 of them flops
(run R12).

The RTL is frozen at commit ef0f2c9. A later change of the RTL needs a
reason from a report, a review or a failing test. With the frozen netlist
after scan insertion, standard cells take 8,536 um2 and macros 11,798 um2,
so the outline is frozen at a bounding box of 189.216 by 264.6 um
(50,067 um2) with a notch of 94.608 by 132.3 um, an L of 37,550 um2 filled
to 54.2%.

The planned 50,000 is a count of logic cells, and the netlist keeps to it.
Sign-off's size check counts 50,060 cells once the netlist's buffers and
ties are set aside (run R12). The placed design holds more, because the
flow adds hold buffers, the clock tree and repair cells, and removes a few
cells of the netlist. The design is not changed to lower the count, so the
planned size is corrected to about 50,000 logic cells and about 62,000
placed cells. The placed cells of R12's routed database after the ECO (the
layout of runs R07 to R12) are broken down by origin in the following
table, which ``scripts/cell_breakdown.tcl`` prints from that database and
the synthesized netlist.

==================================  ======
Class                                Cells
==================================  ======
Synthesized logic                   38,639
Synthesized flops                   10,760
Synthesized clock gates                154
Hold buffers, macro inputs           3,852
Hold buffers, scan shift paths       2,926
Hold buffers, functional paths       1,123
Clock tree buffers                     588
Repair buffers and inverters         3,201
Logic rebuilt by timing repair         240
Port buffers                           298
Tie cells                              351
Placed cells                        62,132
==================================  ======

The total is the placed-cell count of sign-off's placement check in run
R12, which takes every standard cell, ties included, and leaves out the
5,973 tap and end cap cells, the 97,610 fill and decap cells and the ten
macros. Of the 50,768 cells of the netlist 49,553 remain, since the flow
removes the netlist's buffers and ties and its repair steps replace some
inverters and logic. The flow inserts 12,579 cells, so the placed count
exceeds the netlist by 11,364.

Hold buffers make up most of the excess. R12's flow logs count 6,194 added
at the clock tree stage, 1,634 at global route and 73 in the ECO, which
gives the 7,901 found in the database. Each buffer is classed by the
endpoints that its output reaches through further buffers and logic. A
buffer that reaches more than one kind is counted once, as a macro buffer
if it reaches a macro input and otherwise as a scan buffer if it reaches a
scan input. Of the hold buffers, 249 reach more than one kind, 231 of them
a macro input.

The macros account for 3,852 hold buffers. Their model requires 50 ps of
hold at every input, at both corners, since the one typical model is read
at both, while a scan flop's own hold at FF is at most 6 ps and negative at
its D and SI pins (the kit's FF Liberty). Most paths
into the macros are faster than that at FF, so the difference, with the
hold uncertainty and the flow's hold margin, is built from buffers. Before
the repair at the clock tree stage the worst of them, into a weight macro's
write data, was 63 ps short of the repair's target (R12's flow log).

Scan shift accounts for 2,926 hold buffers. A shift path runs from one
flop's output straight to the next flop's scan input without logic, so the
hold uncertainty, the flow's hold margin and any clock skew between
neighbours in a chain are all covered by buffers. These paths are used only
with ``scan_en`` at 1, but the hold check at a scan input stands whatever
``scan_en`` is, so the flow's hold repair covers them in the functional
constraints too. Functional paths take the remaining 1,123.

The clock tree adds 588 buffers, 578 from the tree builder and one for each
macro from the clock tree script, and no inverters. The flow's repair steps
add 3,201 buffers and inverters and 240 cells of rebuilt logic, and port
buffering adds 298 buffers. The 351 tie cells hold constant inputs, most of
them on the macros.

13 Verification
===============

The reference model is bit-exact and drives the scoreboard of the top-level
testbench, which checks every FEQ tone, the tone latency, the ready rules,
the registers and the weight words against it. Its runs are listed below.
All ten take about 8 s together in Verilator.

================  ================================================================
Run               Checks
================  ================================================================
``workload``      four symbols at 70% of cycles with adaptation on; tone rate 100
                  per 100 offered, no stale read and no overrun
``saturate``      every covariance entry of one group at its rail, over several
                  symbols
``reset_core``    core reset in mid-traffic and between symbols, access in the
                  first cycle after the sweep, one-edge reset in a burst, one
                  group sent last before a reset and first after it
``reset_apb``     APB reset in mid-transfer, access right after it, a channel
                  write abandoned while it waits for its bank, with staging
                  reads and a staging write behind it
``apb``           every register, CTRL at symbol edges, channel writes in the
                  idle and busy windows, weight reads during traffic, both bank 1
                  arbiters, weight reads in a row behind traffic
``errors``        missing, extra, late and mismatched decisions, losses of 2, 7,
                  8, 20 and 112 decisions, reset with decisions owed
``solver``        zero, small, singular and extreme covariances, quiet port, seed
                  table ends, pivots whose Newton product lies on a rounding half,
                  complex channel against the transmitted decision, solves whose
                  weight writes wait behind the weight unit's reads
``counters``      stale count with adaptation paused, CTRL written inside a
                  symbol of each count, overruns, counter reads
``random`` (2)    random gaps, data, forgetting shift and decision latency
================  ================================================================

Of the mutants that survived the first mutant run, five were caught by the
tests added for them. Three change nothing at the ports. A constant in the
lane's first-pivot multiplexer reaches it only in cycles whose result is not
written. A forced negate flag in the lane's multiply stage matters only for
steps that already negate. The scheduler's write-group hold matters only
with two or more lanes, which the bench cannot select, since it may not
override parameters.

A second draw of mutants (seed 1) left seven survivors. Four were caught by
the tests added for them: the abandoned channel write, the weight reads in a
row, the pivots on a rounding half and the CTRL write inside a symbol. Three
change nothing at the ports in functional mode. A solver queue row whose
clock gate takes the inverted clock is written half a cycle early, but a row
is read only after the count has shown it written, and the count of a full
queue blocks a write to the row at its head. An address bit inverted for every access of
covariance bank 1 except the sweep moves the merge's and the lanes' words
alike, and the sweep writes the same zeros to every address. A read-valid
flag of channel bank 1 set during reset only loads the residual's held
channel vector, which the first channel read after the sweep replaces before
any entry uses it.

A third draw of mutants (seed 2) left four survivors. A fifth, caught until
then by a random run alone, survived once the slicer model had a generator of
its own (see below). Three were caught by the tests added for them: a group
sent last before a core reset and first after it, solves whose weight writes
wait behind the weight unit's reads, and CTRL written inside a symbol of each
count. Two change nothing at the ports. An APB request address register that
loads at every ``pclk`` edge, not only at a request, follows the address pins,
which the master holds from the setup phase to the end of the transfer. The
core captures a request within three ``clk`` edges of its toggle (2.7 ns),
before the next ``pclk`` edge, so even a transfer that an APB reset abandons
is captured with its own address. The bridge decodes a channel read-back from
that register only at the end of a transfer still in progress. A covariance
read group in the scheduler that loads in every cycle, not only when a read
starts, matters only with two or more lanes, like the write-group hold of the
first run. With one lane its only source is that lane's group, which is set
when the lane starts and stays fixed until the solve has ended.

Every random value is drawn into a variable of its own, in a fixed order, so
the simulator of the project's bench target and the one that sign-off uses
give the same stimulus for a seed. The slicer model, which runs in the
monitor process, draws its decision latencies from a generator of its own,
so no draw depends on the order in which the simulator runs processes at
one clock edge.

Two limits of these tests are known. The test of solves behind the weight
reads holds exactly one lane write, for about 39 cycles before the reads
end, so a slower lane or merge would stop exercising the hold without
failing the run. A mutant of a register that has no reset can be caught in
a four-state simulator, through unknown start values, and survive in the
two-state one that sign-off uses, so the two can give different verdicts
for such a mutant.
