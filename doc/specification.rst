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

3.3 Error counters
------------------

Five counters count missing entries, dropped decisions, skipped solves,
stale weight reads and overruns, and each event also sets a sticky
``STATUS`` bit (rodeo-rfc interface, section 3). Firmware reads a counter
and its bit and then clears both. An event in the cycle of the counter's
write must stay counted, as it stays flagged in ``STATUS``: the write
leaves the counter holding that cycle's increment instead of 0, so
firmware never finds the bit set and the counter at 0 for the same event.
An event between firmware's read of a counter and its write is cleared with
the count. Reset and the stop at 65,535 are as for any other write.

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
its tone index, its symbol count, the setting of its symbol (section 6) and
the edge at which it was accepted (``a``). The delay line holds 128 entries.
The rule below keeps at most 126 live, so it never overflows.

Decisions wait in a decision queue of 8 entries. At each rising edge ``c``,
``E0`` to ``E7`` are the oldest eight live entries that are eligible
(``c - a >= 4``), or all of them if fewer are, in the order in which they
were accepted. ``D`` is the decision at the head of the queue. The matcher
does at most one of the following steps, in priority order:

1. ``D`` and ``E0`` exist and ``D.index = E0.index``: ``E0`` retires as
   matched with ``d = D.d``, and ``D`` leaves the queue.
2. ``E0`` exists and ``c - a >= 126`` for it: ``E0`` retires as missing
   (time-out).
3. ``D`` exists and ``D.index = Ek.index`` for some ``k`` from 1 to 7:
   ``E0`` retires as missing.
4. ``D`` exists and matches none of ``E0`` to ``E7``, or no entry is
   eligible: ``D`` is dropped.

A decision accepted at edge ``c`` joins the queue after the step of edge
``c``. If the queue is then full, the new
decision is dropped. Each missing entry increments the missing counter and
each dropped decision the dropped counter.

Up to seven consecutive lost decisions cost only their own entries, for
symbols of any length and with any groups left out, since the rule compares
indices for equality only. After a longer loss during an unbroken run of
tones the later decisions match no entry of the window and are dropped,
until idle cycles let the queue drain.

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
the symbol the group belongs to, which the sum carries (section 6). The merge
is done only when ``ADAPT_EN`` of that symbol is 1. It reads ``R`` from the
covariance memory, writes the result back together with ``LOAD`` of that
symbol, and then puts the group and its symbol count into the solver queue.
With ``LANES = 1`` only groups whose parity ``g[0]`` equals the symbol
count's parity ``s[0]`` enter the queue.

A sum whose symbol has ``ADAPT_EN = 0`` is ignored and not counted, and
does not restart the spacing below. The merge takes a new group sum 8 cycles
after the last sum it took at the earliest. The spacing counts from each
group's close, which is one cycle after its tone 31 retires, or the cycle in
which the other group's entry retires. A sum that arrives sooner is
dropped and counted by the overrun counter. A group that finds the solver
queue full is merged, but not queued, and is counted too. How many groups
find the queue full depends on the lane's time for each solve, which is
bounded only from above, so that count is not specified. Neither happens in
traffic that keeps to section 3 and starts each symbol no sooner than
20,480 cycles after the previous one (section 8).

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
  unsigned) read with ``R`` from the covariance word (section 6). The upper
  entries ``A_01 = R01``, ``A_02 = R02``, ``A_12 = R12``, and the lower
  ones are their conjugates (24-bit).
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
setting (``ADAPT_EN``, ``FORGET`` and ``LOAD``). A write therefore applies
from the first symbol whose first tone is accepted after the access
completes. For a first tone accepted during the access the order is free.

Every merge, solve and stale check uses the setting of the symbol its data
came from, for symbols of any length, because the setting travels with the
data. Each delay-line entry holds the setting of its tone's symbol
(section 7), and each group sum takes it on to the merge, which uses its
``ADAPT_EN`` and ``FORGET``. The merge writes ``LOAD`` into the covariance
word with the merged entries, and a lane takes ``LOAD`` from the word it
reads. A solve therefore uses the ``LOAD`` of the last merge of the group
before its read. This is the merge that queued it, unless the group was
merged again before the lane read the covariance, in which case the solve
uses the newer covariance and its ``LOAD`` together. The stale check uses
``ADAPT_EN`` of the tone's own symbol and of the one or two symbols before
it. These are the last copies when the tone enters the tone path, so the
check's condition is taken there and carried with the tone to its weight
read.

A core reset clears the shadow and the copied settings.

7 Memories
==========

The ten macros are listed in the following table. ``g`` is the group.

===========  =====================  =====  =========================================  ===========================
Memory       Macro                  Count  Organization                               Users, in priority order
===========  =====================  =====  =========================================  ===========================
Covariance   fakeram_256x128        4      bank ``g[0]``, address ``g[8:1]``,         merge, lanes
                                           two macros wide, 232 of 256 bits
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
               R12.im``, 24 bits each; ``LOAD`` in 231:216; bits 255:232
               are 0
Channel        ``h0, h1, h2``, complex 16-bit each; bits 127:96 are 0
Weights        ``m0, m1, m2`` (complex 16-bit each), ``E`` in 100:96, tag in
               102:101; bits 127:103 are 0
Delay line     ``y0`` and ``y1.re`` in 41:0, tone index in 55:42, accept edge
               (low 8 bits of a cycle count) in 63:56, ``y1.im`` and ``y2``
               in 105:64, symbol count in 107:106, setting of the symbol:
               ``ADAPT_EN`` in 108, ``FORGET`` in 111:109, ``LOAD`` in
               127:112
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
two symbols. The rule holds in traffic that keeps to section 3 and starts
each symbol no sooner than 20,480 cycles after the previous one (at most 256
solves of 80 cycles with one lane, 512 of 40 with two), when a group's next
tone comes no sooner than 4,608 cycles after the retire of the last entry of
its previous run (its decision or its time-out). The MGfast symbol period of
23,437 cycles gives both.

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
the FEQ may still sample a tone at edges ``n + 1`` and ``n + 2``. If
``rst_n`` is first sampled high at edge ``r``, ``dec_tready`` is 1 from edge
``r + 2`` on, the sweep writes at edges ``r + 2`` to ``r + 257``, and
``fft_tready`` is 1 from edge ``r + 257`` on. The APB domain behaves the
same with ``presetn`` on ``pclk``.

A core reset alone clears the core pipeline, the register file, the delay
line, the decision queue, the accumulator and the solver queue, then runs the
memory sweep. ``fft_tready`` is low until the sweep ends. ``dec_tready`` is
low only while the core is in reset. A core-ready level, low from core reset
until the sweep ends, crosses into the ``pclk`` domain through a
synchronizer. While it is low the APB bridge ends every access, one already
waiting included, with ``apb_pslverr = 1``, and nothing changes. The end of
every sweep sets the sticky ``STATUS.CORE_RESET`` bit.

The core reset leaves the bridge's acknowledge toggle, error flag and answer
words as they are. An access that the core answered before its reset
therefore ends with that whole answer if the acknowledge crosses before the
ready level falls, and with ``apb_pslverr = 1`` otherwise. While the core is
not ready, its acknowledge toggle follows the request toggle, and a request
that changes it is answered with an error and not passed on.

An APB reset alone clears only the bridge's handshake state. The core keeps
running with its configuration. The bridge's address, data and channel
staging registers have no reset, so a transfer in flight is either finished
with its own data or dropped, never done with corrupt data. While the bridge
is in reset it decides no transfer, and a setup phase sampled then has no
effect.

Every clock gate's enable includes the synchronized reset of its domain,
except the gate of the bridge's answer words. That gate opens only for an
answer, because a core reset must not change the words while they cross, and
no flop behind it has a reset.

10 Floorplan
============

The block is an L: a bounding box of 189.216 by 264.6 um (W by H, H about
1.4 W) with its upper-right quadrant of 94.608 by 132.3 um removed for the
FFT block (section 12). The long leg is the left half, the short leg the
lower-right quadrant, and each of the three regions below is a quadrant of
12,517 um2. The tone path runs from the FFT pins to the FEQ pins inside
region A. The adaptation loop leaves the delay line in A, and its
accumulator and merge sit in the short leg beside covariance bank 1.

======  ===============================  =======================================================
Region  Place (x, y in um)               Contents
======  ===============================  =======================================================
A       far end of the long leg,         input, weight unit, weight macros, delay line with its
        0 to 94.6, 132.3 to 264.6        macros, register file, half of the scheduler
B       the corner,                      channel macros, covariance bank 0, APB bridge, memory
        0 to 94.6, 0 to 132.3            sweep, most of the residual, half of the solver lane
C       the short leg,                   covariance unit (outer product and accumulator),
        94.6 to 189.2, 0 to 132.3        merge, covariance bank 1 and its wrapper, the rest
                                         of the lane and of the residual
======  ===============================  =======================================================

The tables of this section that give run R25 are written by
``scripts/floorplan_tables.tcl`` (``make floorplan-tables``) from the routed
database after the ECO of run R25, the layout of release 1.4. In R25 the
placed cells of each unit lie in the regions as follows (share of the
unit's cell area, without taps, decaps and fill). The flow's buffers are
the clock, hold and repair buffers, which belong to no unit, and the spare
groups (section 10.5) are listed apart.

==============  =====  ========  ====  ====  ====
Unit            Cells  Area um2  A     B     C
==============  =====  ========  ====  ====  ====
flow's buffers  6609   686       41%   29%   30%
spare groups    765    106       31%   33%   35%
u_apb           1241   242       12%   88%   0%
u_apb_reset     3      1         0%    0%    100%
u_ch_mem        965    200       1%    99%   0%
u_core_reset    3      1         0%    57%   43%
u_cov_mem       1078   230       0%    9%    91%
u_covariance    5641   905       0%    3%    97%
u_delay         4143   699       54%   14%   33%
u_input         269    73        100%  0%    0%
u_lane[0]       11613  1760      0%    57%   43%
u_merge         3472   633       0%    1%    99%
u_regs          675    131       100%  0%    0%
u_residual      7461   1233      4%    60%   36%
u_sched         3617   941       51%   37%   13%
u_sweep         43     7         0%    100%  0%
u_weight        9467   1486      100%  0%    0%
u_wt_mem        1010   219       100%  0%    0%
==============  =====  ========  ====  ====  ====

10.1 Macros
-----------

Every macro stands against an outer edge of the L, turned so that its pins
face the logic that uses it: MY against the left edge and the bottom of the
long leg, R0 against a right edge. The delay-line pair stands on the notch
edge, where its 84-bit write bus arrives from the FFT pins. The positions in
run R25 are listed below. The last column gives the units that take the read
data beyond the macro's own wrapper (the scheduler feeds the solver lane).

=================================  ==================  ===============  =======  ========  ======  ==========================
Instance                           Macro               Origin           Orient.  Pin edge  Region  Read by
=================================  ==================  ===============  =======  ========  ======  ==========================
u_ch_mem.bank[0].column[0].u_ram   fakeram_256x128     0.000, 0.000     MY       east      B       u_apb, u_residual, u_sched
u_ch_mem.bank[1].column[0].u_ram   fakeram_256x128     0.000, 88.560    MY       east      B       u_apb, u_residual, u_sched
u_cov_mem.bank[0].column[0].u_ram  fakeram_256x128     24.732, 0.000    MY       east      B       u_merge, u_sched
u_cov_mem.bank[0].column[1].u_ram  fakeram_256x128     49.464, 0.000    MY       east      B       u_merge, u_sched
u_cov_mem.bank[1].column[0].u_ram  fakeram_256x128     147.744, 0.000   R0       west      C       u_merge, u_sched
u_cov_mem.bank[1].column[1].u_ram  fakeram_256x128     172.476, 0.000   R0       west      C       u_merge, u_sched
u_delay.u_line_high.u_macro        fakeregfile_128x64  86.238, 166.320  R0       west      A       u_delay
u_delay.u_line_low.u_macro         fakeregfile_128x64  86.238, 131.760  R0       west      A       u_delay
u_wt_mem.bank[0].column[0].u_ram   fakeram_256x128     0.000, 179.280   MY       east      A       u_regs, u_weight
u_wt_mem.bank[1].column[0].u_ram   fakeram_256x128     24.732, 179.280  MY       east      A       u_regs, u_weight
=================================  ==================  ===============  =======  ========  ======  ==========================

A 256x128 macro has all 267 signal pins on one 84 um edge, on M4 at a
pitch of 0.288 um, and the 128x64 register file 210 pins on 33.6 um. The
kit's macros need 50 ps of hold at every corner, so most inputs take hold
buffers, and the repair places them beside the pins. The channel on the pin
edge is sized from three loads:

- Cells. Each output has its read register (SDFHx1, 0.365 um2), and each
  input its hold buffers (BUFx2, 0.073 um2). The worst case was weight
  bank 0 of release 1.0 (R14), whose clock followed its registers, with
  103 read registers and 300 buffers. It needs
  ``103 x 0.365 + 300 x 0.073 = 59.5`` um2, which at the block's
  utilization of 54% takes ``59.5 / 0.54 / 84 = 1.3`` um of width.
- Wires. The macros block M1 to M4, so where the pins face the back of the
  next macro, in the worst case every wire leaves along the channel. M3, M5
  and M7 give 64 vertical tracks per um, about 60 besides the supply
  straps, so the 266 signal pins of a covariance macro other than its clock
  need ``266 / 60 = 4.4`` um.
- Halo. No cell stands within 1.0 um of a macro.

That sums to about 6.7 um, and the channel is set at 8.0 um (8.012 um on
the site grid). The channels of run R25 are measured below. Hold buffers
are those between an input pin and the cell that drives it, the fill is
the cell area in the 8 um strip beside the pins, and the hold slack is the
worst at the macro's inputs at FF (ps, flow extraction). A gap wider than
8 um faces open rows.

=================================  ======  =============  ==============  ============  ==========  =======
Instance                           Gap um  Pins in / out  Read registers  Hold buffers  Strip fill  Hold FF
=================================  ======  =============  ==============  ============  ==========  =======
u_ch_mem.bank[0].column[0].u_ram   8.012   106 / 96       96              0             20%         20.4
u_ch_mem.bank[1].column[0].u_ram   69.518  106 / 96       96              0             41%         27.8
u_cov_mem.bank[0].column[0].u_ram  8.012   138 / 128      128             0             8%          34.8
u_cov_mem.bank[0].column[1].u_ram  81.560  114 / 104      104             2             40%         21.3
u_cov_mem.bank[1].column[0].u_ram  81.560  138 / 128      128             0             39%         31.2
u_cov_mem.bank[1].column[1].u_ram  8.012   114 / 104      104             0             2%          27.8
u_delay.u_line_high.u_macro        44.786  80 / 64        64              0             28%         22.7
u_delay.u_line_low.u_macro         69.518  80 / 64        0               1             38%         27.3
u_wt_mem.bank[0].column[0].u_ram   8.012   113 / 103      103             4             21%         34.6
u_wt_mem.bank[1].column[0].u_ram   44.786  113 / 103      103             6             38%         41.4
=================================  ======  =============  ==============  ============  ==========  =======

The cells fill at most 41% of any strip, and every macro input meets its
hold with at least 20.4 ps to spare (estimates, from the macros' typical
view). Since the macros are clocked ahead of their registers (section
10.4), hardly any input takes a buffer at its pin. This table counts only
the buffers between each input pin and the cell that drives it. Section 12
also counts those ahead of that cell's logic, which gives 854 for the
macros, 839 of them on the write data of the two weight macros
(``make hold-record``, run R25).

10.2 Pins
---------

The ports stand on the edges listed below (run R25), in increasing x or y
in um. The layer runs across its edge: M4 on the vertical notch edge, M5
on the horizontal ones.

===============  =====  ================  =====  =======  =======
Edge             Layer  Ports             Count  From     To
===============  =====  ================  =====  =======  =======
bottom           M5     apb_paddr[0:11]   12     74.460   80.220
bottom           M5     apb_psel          1      80.940   80.940
bottom           M5     apb_penable       1      81.420   81.420
bottom           M5     apb_pwrite        1      81.900   81.900
bottom           M5     apb_pwdata[0:31]  32     82.380   101.484
bottom           M5     apb_prdata[0:31]  32     101.964  118.332
bottom           M5     apb_pready        1      119.052  119.052
bottom           M5     apb_pslverr       1      119.532  119.532
bottom           M5     presetn           1      120.012  120.012
bottom           M5     pclk              1      120.492  120.492
bottom           M5     clk               1      120.972  120.972
bottom           M5     rst_n             1      121.692  121.692
bottom           M5     scan_en           1      122.172  122.172
bottom           M5     scan_mode         1      122.652  122.652
bottom           M5     scan_in[0:15]     16     123.132  131.100
bottom           M5     scan_out[0:15]    16     131.580  139.500
notch, vertical  M4     fft_tdata[83:0]   84     208.188  253.596
notch, vertical  M4     fft_tuser[13:0]   14     254.124  261.228
notch, vertical  M4     fft_tvalid        1      261.756  261.756
notch, vertical  M4     fft_tready        1      262.332  262.332
top of long leg  M5     feq_tvalid        1      49.644   49.644
top of long leg  M5     feq_tuser[0:13]   14     50.508   58.092
top of long leg  M5     feq_tdata[0:31]   32     58.860   73.884
top of long leg  M5     dec_tready        1      74.220   74.220
top of long leg  M5     dec_tvalid        1      74.604   74.604
top of long leg  M5     dec_tuser[0:13]   14     75.228   80.220
top of long leg  M5     dec_tdata[0:23]   24     80.844   92.220
===============  =====  ================  =====  =======  =======

The reasons are the following:

- The FFT bus (100 pins) stands on the notch's vertical edge, which the
  FFT block abuts, so that the 320 ps input budget covers a short wire. It
  fills the upper 54 um of that edge, since the delay-line macros and their
  channel hold the lower part, and it lies next to the input registers
  and the delay line that take it.
- The FEQ outputs and decision inputs (87 pins) stand on the top edge of
  the long leg, its far end from the corner, beside the weight macros and
  the weight unit, so the 8-cycle tone path never leaves region A. The
  decisions enter the delay line's matcher from there.
- APB, the clocks, the resets and scan (119 pins) stand on the bottom edge
  between the covariance macros, x = 74.5 to 139.5, near the APB bridge in
  the corner. Their paths inside the block are short: APB has 1.8 ns of its
  4 ns, and the core reset and core scan pins have 445 ps to a single
  register (a synchronizer or the first flop of a chain).

Each FFT pin is an M4 box whose east end lies on the notch edge. The
router's tool covers the notch with an obstruction on every layer, which
it takes as wide metal of no net, so every FFT pin touched it and faced it
at 0 nm, which gave one short and one end-of-line marker a pin in the
router's own report up to release 1.1 (200 in all). Before detailed
routing, ``flow/pre_route.tcl`` opens the M4 obstruction in front of each
pin by the spacing of M4 to wide metal (72 nm, from the technology LEF),
so wires keep that spacing from the far side of the opening and stay
inside the die. The pins do not move. In run R25 the opening stands in
front of all 100 pins, and the router reads no marker there.

10.3 Power grid
---------------

Signals route on M2 to M7, M1 holding only the cells' pins and the rails,
and M8 and M9 carry power. The grid of run R25 is measured below (um). Rails
follow every row of cells, so their count is the number of row pairs, and
the macro straps are those over the macros.

=====  =====  ==========  =====  =====  ================
Layer  Where  Direction   Width  Pitch  Straps VDD / VSS
=====  =====  ==========  =====  =====  ================
M1     core   horizontal  0.018  0.54   490 / 491
M2     core   horizontal  0.018  0.54   490 / 491
M5     core   vertical    0.120  5.472  34 / 35
M5     macro  vertical    0.120  1.44   60 / 66
M6     core   horizontal  0.288  5.504  49 / 50
M7     core   vertical    0.544  5.504  34 / 34
M8     core   horizontal  1.600  8.0    33 / 33
M9     core   vertical    1.600  8.0    23 / 24
=====  =====  ==========  =====  =====  ================

The sizes follow from the current. Run R25 draws 55.2 mW at SS, 0.63 V
(sign-off's power check), so each rail carries 88 mA, 37.7 mW of it in the
macros. The chip's bumps stand on a 50 um grid for each rail, VSS 25 um
above VDD, with one VDD bump over the centre of the delay-line pair. Over
the L that gives 13 VDD bumps with 216 feed points and 12 VSS bumps with
234, as ``scripts/power_sources.py`` writes them into the sign-off
configuration, so a bump carries about 6.7 mA (VDD) or 7.3 mA (VSS).

- M8 and M9 carry that current from the bumps, so they are wide and close:
  1.6 um (M8 allows at most 2.0 um), every 8 um for each net, so a 16 um
  bump pad covers two straps of its net. The largest current in one
  grid segment of R25 is 2.9 mA (VDD, on M8, in sign-off's IR check).
- The delay-line pair is the densest load, 12.4 mW in 562 um2, against
  17.6 mW for all the logic in about 25,800 um2 (R25). M7 therefore runs
  at the M6 pitch, 5.5 um, less than the 8.36 um width of a register file, so
  straps of both nets cross each of them (at 10.8 um, run R05 read 3.3%).
  M5 straps every 1.44 um over each macro pick up its M4 rails.
- M5 and M6 stay narrow (0.12 and 0.29 um at 5.5 um), since signals route
  on them.

The static drop of run R25 is 1.16% of VDD (7.29 mV), at a repair inverter
on the write data of the lower delay-line macro (``rebuffer1095``, at
84.97, 164.97 um), beside the pin edge of the pair, and 0.75% of VSS
(4.72 mV), at the upper macro, against the specification's 2.5% per rail.

10.4 Clocks
-----------

``clk`` is a tree of BUFx12, BUFx8 and BUFx4 rooted at a BUFx12 beside its
pin on the bottom edge, and ``pclk`` a tree of four levels. The levels of
run R25 are listed below. A level's sinks are those that it drives, and
gates are clock gates, which count as a level.

=====  =====  ===============================  =====  =============  ==========
Clock  Level  Buffers                          Gates  Register pins  Macro pins
=====  =====  ===============================  =====  =============  ==========
clk    1      1 BUFx12                         0      0              0
clk    2      1 BUFx12                         0      0              0
clk    3      8 BUFx12                         0      0              0
clk    4      1 BUFx4, 1 BUFx8, 16 BUFx12      4      0              7
clk    5      19 BUFx12, 28 BUFx8, 4 BUFx4     18     0              4
clk    6      138 BUFx12, 24 BUFx8, 5 BUFx4    132    3303           1
clk    7      145 BUFx12, 184 BUFx8, 99 BUFx4  0      7775           0
clk    8      1 BUFx12, 11 BUFx8               0      192            0
pclk   1      1 BUFx12                         0      0              0
pclk   2      1 BUFx12                         0      0              0
pclk   3      3 BUFx12                         0      0              0
pclk   4      10 BUFx12, 4 BUFx4               0      182            0
=====  =====  ===============================  =====  =============  ==========

Registers on ``clk`` thus sit 6 to 8 cells from the pin. The SRAM clock
pins are held off the tree while it is built, so that the tree builder
does not give them a tree of their own, and are then clocked as planned
below.

**Macro clock plan.** A macro input must hold its value for 50 ps after the
macro's clock edge, at both corners, since the macro's one typical model is
read at both. The register that drives it changes one clock-to-output after
its own clock, about 28 ps for a SDFHx1 at FF. A macro clocked with its
registers therefore leaves each input about ``50 + 8 - 28 = 30`` ps short at
FF before on-chip variation and the repair margin, and hold buffers must
make that up. In R14, whose macros were clocked 1 to 28 ps after the
registers' mean, the repair put 3,852 buffers on the macro inputs, and the
worst input (the write data of weight bank 0) needed 64 ps (runs, record of
R15 and R16).

Clocking a macro earlier by ``d`` at FF removes ``d`` from every input's
need. The paths into the macro pay for it with setup at SS, where the same
move is about 1.6 times as large (the ratio of the tree's insertion delay at
SS and FF, 272 against 166 ps in R16). Those paths had at least 218 ps of
setup slack at SS in R14 without their hold buffers, and the read paths gain
what the inputs lose, from a read that takes 240 ps (218 ps with the 10%
derate) against at least 439 ps of slack. The registers that take the read
data bound the move from the other side. The read data change no sooner than
196 ps (218 ps less 10%) after the macro's clock at every corner, since the
model is typical only, while the tree is 1.6 times slower at SS. In run R15
channel bank 0 was clocked 116 ps ahead of the registers' mean at SS, and
its read registers, behind a clock gate, about 60 ps after it, which left
them ``196 - 176 - 8 - 8 = 4`` ps of hold before OCV. Each macro's arrival
is therefore set by the hold at its inputs, and bounded by the setup at its
inputs and by the hold at its read registers.

The clock tree script plans each macro by query, with the tree's timing by
placement estimates. It first hangs the macro on a BUFx12 of its own beside
the leaf buffer nearest the macro's clock pins, fed from the net that feeds
that leaf, and reads the worst hold slack at the macro's inputs at FF. While
that slack is below the repair margin plus a guard (``7 + 10 = 17`` ps), it
feeds the macro's buffer from one level higher in the tree, through a tap
buffer placed beside that level's driver, so that the tree net takes a short
stub and the long wire to the macro hangs on the tap. A level moves the
macro about 30 ps earlier at FF. It is not taken if it would leave less than
50 ps of setup slack at the macro's inputs at SS, or less than 60 ps of hold
slack at the registers that take the read data (at SS or FF), or if it would
clock the macro no earlier, as the top of the tree can do through its long
wire to a far macro. The tap may stand on the net of the tree's root buffer,
but not on the clock port's net. The guard covers the change of the macro's
arrival from placement estimates to the routed layout. The setup floor is
read before setup repair, which gained about 120 ps on the paths into the
weight macros in R14, so the repair keeps room to work. The read floor
covers how far the estimates of the long clock paths that a macro and its
read registers do not share move before routing. In run R15, built before
the read floor, the plan's estimate of 54 ps at channel bank 0's read
registers at SS fell to 7 ps at global route, so the repair there put three
buffers on each of its 96 read paths. Those 47 ps and the 7 ps margin give
the floor of 60 ps.

Moving a macro up the tree also lengthens its clock path that the
registers do not share, so on-chip variation takes back part of the gain.
That loss is in the queried slack, and it is why a macro on a far branch
gains less than its insertion delay suggests. The weight macros at the far
end of the long leg show it: through their long wire they gain about 35 ps
at two levels up, and the top of the tree would clock them later again. At
the tree stage of R16 their worst inputs stayed 29 and 11 ps short of zero
hold slack, which hold buffers still cover.

The macro buffers of run R25 are listed below, with their depth from the
clock pin (the tap included) and their distance to the macro's clock pin,
the arrival at the macro pin less the mean arrival at the registers, and
the worst hold and setup slack at the macro's inputs after repair (ps, flow
extraction). The
slacks rest on the macros' typical view and are estimates, as are the
macro figures above.

=====================================  ==============  ======  =====  ===========  =====  =====  =============  ==============
Clock pin                              Buffer          Cell    Level  Distance um  SS     FF     Input hold FF  Input setup SS
=====================================  ==============  ======  =====  ===========  =====  =====  =============  ==============
u_ch_mem.bank[0].column[0].u_ram/clk   clkbuf_macro_0  BUFx12  5      8.819        -64.7  -40.1  20.4           265.1
u_ch_mem.bank[1].column[0].u_ram/clk   clkbuf_macro_1  BUFx12  4      21.107       -81.8  -43.6  27.8           242.2
u_cov_mem.bank[0].column[0].u_ram/clk  clkbuf_macro_2  BUFx12  5      19.609       -62.9  -38.4  34.8           204.4
u_cov_mem.bank[0].column[1].u_ram/clk  clkbuf_macro_3  BUFx12  6      7.351        -39.5  -24.3  21.3           227.1
u_cov_mem.bank[1].column[0].u_ram/clk  clkbuf_macro_4  BUFx12  5      5.397        -66.5  -41.4  31.2           251.5
u_cov_mem.bank[1].column[1].u_ram/clk  clkbuf_macro_5  BUFx12  5      27.321       -55.6  -32.4  27.8           244.7
u_delay.u_line_high.u_macro/wclk       clkbuf_macro_6  BUFx12  4      5.769        -73.9  -40.9  22.7           116.1
u_delay.u_line_high.u_macro/rclk       clkbuf_macro_6  BUFx12  4      5.625        -74.0  -40.9  22.7           116.1
u_delay.u_line_low.u_macro/wclk        clkbuf_macro_7  BUFx12  4      4.527        -85.7  -50.4  27.3           295.5
u_delay.u_line_low.u_macro/rclk        clkbuf_macro_7  BUFx12  4      4.383        -86.4  -51.0  27.3           295.5
u_wt_mem.bank[0].column[0].u_ram/clk   clkbuf_macro_8  BUFx12  4      52.319       -54.2  -18.7  34.6           112.9
u_wt_mem.bank[1].column[0].u_ram/clk   clkbuf_macro_9  BUFx12  4      26.777       -60.2  -25.2  41.4           154.8
=====================================  ==============  ======  =====  ===========  =====  =====  =============  ==============

**Scan chain order.** Chain 15 holds every ``pclk`` flop and chains 0 to 14
the ``clk`` flops, so no chain mixes the clocks, and the shift constraints
bound the paths between the clocks without a hold check (section 9). The
chains are stitched by location after the first placement, and again after
the timing-driven placement once the spare flops stand (section 10.5),
before the tree exists. After the tree is built, the clock tree script
stitches each chain again in the order of the tree. A chain keeps its flops, its clock, its
length and its last flop. The tree is walked from its root, the branches of
each node are taken latest first (by the mean arrival at FF of the chain's
flops below them), and the flops of one leaf net follow a nearest-neighbour
path. A shift link then joins two flops of one leaf, which meets hold at FF
by its own clock-to-output (about 28 ps, against 6.2 ps of scan-input hold,
8 ps of uncertainty and the 7 ps margin), or runs from a later branch to an
earlier one wherever the tree allows. At the tree stage, the links whose
capturing flop is clocked more than 1 ps after the launching one fall from
1,252 to 150 (run R16), and from 1,400 to 143 in run R25.

The port registers must lie within 30 ps of their mean arrival. The tree
step gives a buffer of its own to every port register more than 20 ps after
the mean at SS, and the ECO to every one still more than 30 ps after it. In
run R25 neither found one (the tree step read a mean of 286.4 ps by
placement estimates, the ECO 275.0 ps), so no clock driver serves port
registers alone on ``clk``. The arrivals of run R25 are measured below (ps,
flow extraction, macros left out).

=====  ======  =========  ========  =====  ======  ==============  ==========  ================
Clock  Corner  Registers  Earliest  Mean   Latest  Port registers  Their mean  Farthest from it
=====  ======  =========  ========  =====  ======  ==============  ==========  ================
clk    SS      11270      262.3     275.1  288.1   237             271.9       15.9
clk    FF      11270      155.5     164.8  173.5   237             165.2       8.1
pclk   SS      182        158.1     159.1  160.5   171             159.1       1.3
pclk   FF      182        96.6      97.9   99.4    171             97.9        1.4
=====  ======  =========  ========  =====  ======  ==============  ==========  ================

Sign-off's clocks check of run R25, on its own extraction, gives the
figures below. The port skew is measured from the mean arrival at all of
the clock's registers, against 5% of the period.

======================================  ==================  ==================
Item                                    ``clk``             ``pclk``
======================================  ==================  ==================
Mean arrival at the registers, SS       277.0 ps            161.6 ps
Mean arrival at the registers, FF       167.0 ps            100.1 ps
Port skew, SS                           11.0 ps of 44.45    1.4 ps of 200
Port skew, FF                           10.1 ps of 44.45    1.5 ps of 200
Clock slew at the registers, TT         25.1 ps of 60       under 25.1 ps
======================================  ==================  ==================

10.5 Spare cells
----------------

A functional fix found after the layout has gone to the chip is made in
metal only, on spare cells placed in the base layout. The spares are the
one set of cells in the block that serve no function until such a fix, and
they cost about 1% of the cells. The changes that this block would most
likely need decide the cells of a spare group:

- A register field or a counter rule in the register bank (``u_regs``,
  ``u_apb``): a flop a bit, an address decode term of a few 2-input gates,
  a hold multiplexer for the write and a read-back term.
- An enable or a select in a unit's datapath control (the weight unit's
  stale check, the scheduler's group select, the lane's pivot rule): an
  AND-OR or OR-AND term and an inverter.
- A pipeline flop on a control signal, with a buffer where its load is far.

One group holds the cells below. Every input, the flops' data inputs
included, is tied low through the group's own tie cell, and every output of
a gate is left open.

=======  ========================  =====  ===========================================
Kind     Cell                      Count  Use in a fix
=======  ========================  =====  ===========================================
flop     ``SDFHx1_ASAP7_75t_L``    2      a new register bit or pipeline stage
nand     ``NAND2x1_ASAP7_75t_L``   2      decode and enable terms
nor      ``NOR2x1_ASAP7_75t_L``    2      decode terms, a reset or clear
inv      ``INVx1_ASAP7_75t_L``     2      polarity, since the flops give QN only
aoi      ``AOI22x1_ASAP7_75t_L``   2      a 2-to-1 multiplexer or read-back term
oai      ``OAI22x1_ASAP7_75t_L``   2      a hold multiplexer, a gated clear
xor      ``XOR2x1_ASAP7_75t_L``    1      a counter bit, a compare or a parity
buf      ``BUFx4_ASAP7_75t_L``     1      a long wire or a hold delay after the fix
tie      ``TIELOx1_ASAP7_75t_L``   1      holds the group's inputs low
=======  ========================  =====  ===========================================

A read-write register bit with read-back takes one flop, an OAI22 as hold
multiplexer, two inverters, an AOI22 and a NAND2, and a sticky bit cleared
by writing one takes seven gates, so one group serves two bits of a field.
Wider fields take the groups around them. The gates are the drives of 1
(``x1``), which the flow's repair may use; synthesis also places ``xp``
sizes, but the flow's own steps keep them out. A group is about 2.1 um2 of
cell area.

``flow/spares.tcl`` places the groups after the timing-driven global
placement. It bins the registers in 2 um squares and picks group centres by
a greedy cover: each new centre is the free place that brings the most
registers not yet covered within 18 um. A place is free when the group's
box of about 2.6 by 1.1 um lies at least 2 um from every macro, which leaves
the macro halo and the pin edge to the router, at least 1 um inside the
core and outside the notch. The channels between the macro columns are 8
um wide and hold the wrappers' registers, so a group may stand in a
channel's middle. The legalizer then moves the cells onto free sites, so a
legal group spans 2 to 4 um in 3 to 6 rows, and the check below holds each
cell 1.5 um from every macro. The same greedy cover on the placement of run
R17 gave 43 groups at 20 um and 64 at 16 um, and 50 at 18 um. On the
placement of run R25 it gives 51 groups at 18 um.
The 12 um left of the 30 um target covers the moves of the later repair
steps, which took single registers up to 16.2 um in R17, but most by far
less, and the check on the routed layout below measures the result. Each
group takes the name of the unit that has the most registers within its
radius in ``results/spare_groups.txt``.

In run R25, the layout of release 1.4, the 51 groups hold 765 cells, 1.32%
of the 58,075 placed cells, and every register lies within 18.4 um of a
whole group (``make spares``, farthest ``u_residual.hd_ii[78]``). They take
106 um2 of cell area, which is 0.28% of the area of the L, so the
utilization of the L rises from 54.9% at the floorplan by that much. At SS
the flow's timer gives them 7.3 uW of leakage and 166 uW in all (``make
spare-slack``), most of it the clock pins of the 102 flops, which toggle
while the flops are unused. Their cost in sign-off's power check was
measured on release 1.2 only, where R20 read 54.02 mW against 53.97 mW for
R17, which has no spares, with 0.15 mW more in the clock.

The flops are clocked from the tree like every register. ``flop0`` joins
``clk`` and ``flop1`` joins ``pclk`` where a ``pclk`` register lies within
the plan radius, otherwise ``clk``. Both sit on an ungated leaf of the
tree, so their insertion delay and skew are the tree's own (section 10.4).
A fix whose new register talks to registers behind a clock gate can meet
them tens of ps early at FF, since the gated leaves arrive later. Their
``SE`` joins ``scan_en``, and the chains are stitched again by location
once the groups stand, so every spare flop is on a chain and the flop that
a fix brings into use is already scanned. A fix connects the flop's ``D``
only, and its ``QN`` still feeds the next flop's ``SI``. The 15 ``clk``
chains stay within one flop of each other (751 or 752 flops in R25). Chain
15 holds every ``pclk`` flop with its spares (182), because no chain mixes
the clocks. In capture a spare flop loads 0.

The gates, the tie cells and the tie nets are ``dont_touch`` from the
moment they are made, so no sizing, repair or buffer sweep of the flow
changes or removes them. The flops are left free, because the tree builder
stops on a ``dont_touch`` sink, and no step removes them since each drives
the next flop of its chain. After the legal placement every spare is fixed,
so later legalization does not move it. ``scripts/check_spares.tcl``
(``make spares``) checks on the placed and on the routed layout that every
group is whole and tied, that no gate output drives logic, that each flop
is clocked and on ``scan_en``, that every cell of a group lies 1.5 um or
more from every macro, that every register of the design lies within 30 um
of a whole group's centre, that the spares are 1 to 2% of the placed
cells, and that the ``clk`` chains differ by one flop at most.

In this kit the base layers, which a metal-only fix leaves as they are,
are the layers below ``M1``: the wells, fins, gates, active, the implant
and threshold layers (``Nselect``, ``Pselect``, ``SLVT``, ``LVT``), the
gate cut and dummy layers, ``SDT``, ``LIG``, ``LISD`` and ``V0``. The cells
also draw their pins and internal wiring on ``M1``, and the router adds
``M1`` stubs at the pins, so a fix keeps every cell in its place with its
master and may change ``M1`` to ``M7`` and their vias. The well taps
(``TAPCELL_ASAP7_75t_L``), the decap and fill cells (``DECAPx1`` to
``DECAPx10``, ``FILLER`` and ``FILLERxp5``) and the tie cells are cells of
the base and stay with it. The flow puts no metal fill in the block.

A fix is made on the routed layout by the metal-only fix stage
(integration notes, section 8). The patch of the layout's sources is
applied to a copy, which is synthesized again. The changed registers'
cones are found against the routed netlist, and a net that random patterns
rarely set, such as an address decode, is matched to a net of that netlist
by its whole truth table. The new gates are mapped onto the spare gates
alone. A new register takes the free spare flop of its clock with the least
sum of distances to the nearest pin of each net of its data cone and to its
loads, and each gate the free spare of its cell with the least sum of
distances to the nearest pin of each of its nets, from the reconnected pins
back towards the patch's inputs. Only metal is changed, and the stage's
sign-off configuration holds the base cells, the pins and the outline to
the start in its ``[frozen]`` table. The stage times the result at SS and
FF, and a path through the patch that misses the ECO's 4 ps hold margin
takes a spare ``BUFx4`` or a pair of spare inverters in front of the
patch's pin, in rounds of routing and extraction, until it meets the
margin or the stage fails.

The stage and its cases stay in the tree and run with the Makefile of
commit 43a808d, whose base is the layout of release 1.2. The build of
release 1.4 lays the block out from rtl/ and has no ``make eco-metal``
target, so a fix of this layout first takes the routed database and the
RTL of run R25 as the stage's base. The 51 spare groups of R25 are kept
for that fix.

Trial E1 (record of runs R18 to R20, section 5), a change of ``STATUS``
bit 5 with one new flop on the release 1.2 layout, took ten gates: seven
NOR2, two NAND2 and an inverter, from five groups, 2 to 40 um from one
another, and one spare flop. The mapping onto the spare functions takes
the smallest cells, so the AOI22 and OAI22 stayed free, and the two NOR2 of
a group were the first cells to run out. A fix of that size therefore
draws on the groups around its place, which the spacing of the plan
allows. Its flop took the spare nearest the mean place of its connections,
about 40 um from its data source, which led to the register rule above.

The counter clear rule of section 3.3 is the one fix made on this plan,
as release 1.3 on the layout of release 1.2. It changes the next state of
bit 0 of the five counters, and took 32 spare gates of ten groups around
the register bank, most of them NOR2, and no flop. Its touched nets grew
by 1,481 um of wire, and no path needed a hold repair (record of runs R22
to R24). In release 1.4 the rule is synthesized with the rest of rtl/, and
every spare cell of run R25 is free.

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
                                            about 300 ps (estimate)
==========================================  ===================================

The port budgets count from the mean clock arrival at the registers. The
constraints take as reference the register nearest that mean, found from
the propagated arrivals of the tool that reads them (the sign-off command's
SDC procedure), so the flow and sign-off each time the ports against their
own extraction.

The accumulator loop (register, 24-bit saturating add, load multiplexer,
register) and the tone path carry no timing exception. In run R25 the loop
meets setup at SS with 91.5 ps to spare over its 216 registers (flow
extraction after the ECO).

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

The matcher works out each step one cycle ahead from registers, so it needs
the nine oldest entries in view, as the step in between can retire one. The
low macro (bits 63:0 of the word) is read into a window of ten 64-bit
registers. A read lands one cycle after it is issued and is issued before
the step in flight is known, which takes the tenth slot. The high macro is
read in the cycle before its entry retires and needs no register beyond the
retire stream. The window holds 640 flops.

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

11.6 Hold margins
-----------------

Hold is repaired at FF and SS with the constraints' 8 ps hold uncertainty
and 5% OCV, to a margin above zero. The flow's repair at the tree stage and
at global route aims at 7 ps (``HOLD_SLACK_MARGIN``), and the ECO on the
routed block at 4 ps. The margins come from R14's correlation of the flow's
hold slack with sign-off's at FF, endpoint by endpoint (runs, record of R15
and R16):

=============================================  =========  =====  ======
Change of an endpoint's hold slack at FF       Endpoints  Mean   Least
=============================================  =========  =====  ======
Tree stage to routed layout, flow extraction   1,936      +0.29  -3.36
Global route to routed layout                  1,920      +0.15  -2.89
Flow extraction to sign-off, under 20 ps       5,738      -0.32  -3.40
=============================================  =========  =====  ======

The first two rows take the endpoints within 15 ps of the margin at the
stage that repaired them, which are those that the margin protects. An
endpoint repaired to the margin at the tree stage can lose 3.4 ps by the
routed layout and another 3.4 ps to sign-off's extraction, 6.8 ps in all, so
a margin of 7 ps keeps it at zero or above in sign-off without an ECO. The
ECO sees the routed wires, so its margin only covers the last row, and
4 ps does. The ECO's new buffers are routed after its repair, so its rounds
repeat until every endpoint is back at 4 ps on the routed wires. R14's
margins of 10 and 3 ps were set before this correlation was measured. The
lower repair margin takes 3 ps off every path's need, which matters for the
scan links and the functional paths, whose mean need was 3 and 5 ps in
R14.

The same readings at SS (run R15, the first layout with these margins) find
no endpoint within 15 ps of the margin at any stage, and sign-off's worst
hold slack at SS is 21.9 ps, so FF sets the margins. At FF, run R16, the
layout of release 1.1, confirms them: endpoints near the margin moved by at
most -2.7 ps from the tree stage and -2.6 ps from global route, sign-off
read at most 2.5 ps less than the flow's extraction, and sign-off's worst
hold slack is +7.9 ps. Run R25, the layout of release 1.4, reads the same
(``make hold-record``). Endpoints within 15 ps of the margin moved by at
most -3.8 ps from the tree stage and -1.9 ps from global route, sign-off
read at most 2.5 ps less than the flow where the flow gave under 20 ps,
and sign-off's worst hold slack is +9.2 ps at FF and +29.0 ps at SS.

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
and the solver queue holds at most 52 groups. After the lane rework the
netlist of the RTL freeze had 50,768 cells, 10,760 of them flops (run R12).

The RTL was frozen at commit ef0f2c9. A later change of the RTL needs a
reason from a report, a review or a failing test. The changes since are
the counter clear rule of section 3.3 (release 1.3) and five mended faults
(release 1.4): the APB bridge in reset, the bridge's answer words under a
core reset, a lane's weight write with two or three lanes, the setting of
each symbol, which travels with the data (section 6), and the decision
matcher's window (section 5.1). Release 1.4 is laid out from rtl/ in
full, and its synthesized netlist has 52,235 cells, 11,350 of them flops
(run R25). Against release 1.2, the delay line with its window of ten
64-bit registers (section 11.3) takes about 4,100 placed cells in place of
about 2,500, and the setting that travels with the data takes about 300
flops. With the frozen netlist after scan insertion, standard cells take
8,536 um2 and macros 11,798 um2, so the outline is frozen at a bounding box
of 189.216 by 264.6 um (50,067 um2) with a notch of 94.608 by 132.3 um, an
L of 37,550 um2 filled to 54.2% by that estimate. The floorplan check reads
54.1% in run R13 and 54.9% in run R25, with the 11,350 scan flops of
release 1.4 in the same outline.

The planned 50,000 is a count of logic cells, and the netlist keeps to it.
Sign-off's size check counts 51,584 cells once the netlist's buffers and
ties are set aside (run R25, against 50,060 at the freeze in run R12). The
placed design holds more, because the flow adds hold buffers, the clock
tree and repair cells, and removes a few cells of the netlist. The design
is not changed to lower the count, so the planned size is corrected to
about 52,000 logic cells and about 58,000 placed cells. The placed cells of
R25's routed database after the ECO, the layout of release 1.4, are broken
down by origin in the following table, which ``scripts/cell_breakdown.tcl``
prints from that database and the synthesized netlist (``make
cell-breakdown``).

==================================  ======
Class                                R25
==================================  ======
Synthesized logic                   39,353
Synthesized flops                   11,350
Synthesized clock gates                154
Hold buffers, macro inputs             854
Hold buffers, scan shift paths         138
Hold buffers, functional paths         914
Clock tree buffers                     705
Repair buffers and inverters         2,788
Logic rebuilt by timing repair         458
Port buffers                           297
Tie cells                              299
Spare cells, ties included             765
Placed cells                        58,075
==================================  ======

The total is the placed-cell count of sign-off's placement check, which
takes every standard cell, ties included, and leaves out the 5,973 tap and
end cap cells, the fill and decap cells and the ten macros. Of the 52,235
cells of the netlist 50,857 remain in R25, since the flow removes the
netlist's buffers and ties and its repair steps replace some inverters and
logic. The spare groups (section 10.5) add 765 cells, 1.32% of the placed
cells.

Each hold buffer is classed by the endpoints that its output reaches
through further buffers and logic. A buffer that reaches more than one kind
is counted once, as a macro buffer if it reaches a macro input and otherwise
as a scan buffer if it reaches a scan input. R25's flow logs count 1,177
hold buffers added at the clock tree stage, 698 at global route and 31 in
the ECO, 1,906 in all, against R20's 1,548, R17's 2,059 and R14's 7,901.

Release 1.0 clocked each macro with the registers around it, stitched the
scan chains by location alone and repaired hold to margins of 10 and 3 ps.
The macros' 50 ps of hold then took 3,852 buffers and the skew between
neighbours in a chain 2,926 (runs, record of R15 and R16). Release 1.1
clocks the macros ahead of their registers and stitches the chains in the
order of the tree (section 10.4), and takes its margins from the measured
correlation with sign-off (section 11.6). The macro buffers that remain sit
mostly at the two weight macros, whose long clock wire from the top of the
tree gains them only 35 ps (section 10.4). The functional buffers are mostly
at the FFT and decision inputs, whose hold budget is an external delay of 0
ps against the mean clock arrival. With the reference's full OCV and no
common clock path, those inputs need about 40 ps of delay at FF, which the
budget sets and the layout cannot remove. Of R16's 164 scan buffers, 24 sit
on the paths from the ``scan_in`` pins, whose budget is the same, and the
rest on 130 links where a chain passes from the earliest leaf of one branch
of the tree to the latest leaf of the next. Fewer hold buffers also let
timing repair add fewer buffers and inverters (2,623 against 3,201).

Release 1.2 adds the spare groups and stitches the chains again by the
timing-driven placement, which starts the clock-tree order from shorter
links. R20 holds 1,548 hold buffers against R17's 2,059, with fewer in
every class. The cause of the drop in the functional class (821 against
1,113) was not traced. The tree holds 106 more buffers, because the 100
spare flops are sinks spread over the whole block and the ``pclk`` tree
gains a level for its seven spare flops.

Release 1.4 adds 590 flops to the same floorplan and clock plan, and R25
holds more hold buffers than R20 in every class, 854 at the macro inputs
against 612, 138 on scan paths against 115 and 914 on functional paths
against 821. Of the macro buffers, 839 stand on the write data of the two
weight macros. The cause of the rise was not traced. The clock trees
hold 705 buffers against 704, and 12 leaf buffers of ``clk``, which drive
192 registers, sit at a depth of 8 (section 10.4).

13 Verification
===============

The reference model is bit-exact and drives the scoreboard of the top-level
testbench, which checks every FEQ tone, the tone latency, the ready rules,
the registers and the weight words against it. Its runs are listed below.
All eleven take about 7 s together in Verilator.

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
                  reads and a staging write behind it, setup phases sampled
                  during an APB reset and the transfers right after it
``apb``           every register, CTRL at symbol edges, channel writes in the
                  idle and busy windows, weight reads during traffic, both bank 1
                  arbiters, weight reads in a row behind traffic
``errors``        missing, extra, late and mismatched decisions, losses of 2, 7,
                  8, 20 and 112 decisions, reset with decisions owed, losses of
                  1 to 7 decisions right before an index that lies behind or
                  more than 8,191 ahead
``solver``        zero, small, singular and extreme covariances, quiet port, seed
                  table ends, pivots whose Newton product lies on a rounding half,
                  complex channel against the transmitted decision, solves whose
                  weight writes wait behind the weight unit's reads
``lane_writes``   a weight write waiting behind the weight unit's reads while
                  the lane's next solve skips, for the lane count that
                  ``CONFIG`` reads
``counters``      stale count with adaptation paused, CTRL written inside a
                  symbol of each count, overruns, counter reads, a write of
                  each counter in the cycle of an increment, one-group symbols
                  whose sums are merged and solved after four later symbols
                  have started, each with its own setting
``random`` (2)    random gaps, data, forgetting shift and decision latency
================  ================================================================

Sign-off's bench runs the design as it is configured, with one lane, and
may neither set a parameter nor reach inside the design. Two checks of the
project's run beside it. ``make bench-lanes`` runs every run but
``reset_apb`` on copies of the RTL with ``LANES`` set to 2 and to 3.
``make bridge-hold`` watches the APB bridge's answer words and error flag
from each acknowledge until the APB side takes the answer, with core resets
swept across that window for register reads and a channel read-back, and
fails on any change in the window or on a transfer that ends with a mix of
value and error.

Of the mutants that survived the first mutant run, five were caught by the
tests added for them. Three change nothing at the ports. A constant in the
lane's first-pivot multiplexer reaches it only in cycles whose result is not
written. A forced negate flag in the lane's multiply stage matters only for
steps that already negate. The scheduler's write-group hold matters only
with two or more lanes, which sign-off's bench cannot select, since it may
not override parameters.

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
