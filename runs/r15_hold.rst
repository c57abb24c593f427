.. ============================================================================
.. r15_hold.rst : runs R15 and R16, hold buffers at their causes
.. ============================================================================

=====================================================
R15 and R16: hold buffers repaired at their causes
=====================================================

1 Hold buffers of release 1.0
=============================

Release 1.0 (R14, commit 57006fd) placed 62,132 cells, 7,901 of them hold
buffers (specification, section 12): 3,852 on paths that end at macro
inputs, 2,926 on scan shift paths and 1,123 on functional paths. The
development build held R14's routed database at the start of this work, with
hand-off views equal to the released checksums, and it was read as it stood.

``make hold-record`` (``scripts/hold_paths.tcl`` and
``scripts/hold_record.py``) breaks the worst hold path of every endpoint at
FF into the terms of its slack, on the flow's extraction after the ECO, on
sign-off's extraction (``FF.spef`` of R14's sign-off run) and by the
estimates of the tree stage and of global route, and sets them beside
sign-off's own slack of that endpoint (its timing facts at FF). For the
endpoints whose worst path holds a hold buffer, the need is the buffer delay
that the repair had to add to reach its margin:

.. code-block:: text

   need = (capture - launch + CRPR) + hold + uncertainty + margin - own delay

Launch and capture are the early and late clock arrivals at the two
registers (for an input port, the external delay against the reference
register), CRPR the common-path pessimism taken back, and own delay the
launch clock-to-output and the logic and wires without the hold buffers.
The means of R14, with its margin of 10 ps, are the following.

============  =========  ========  =======  ====  ====  =====  ===========  ======  =========  ====  ============  ===============
Class         Endpoints  Buffered  Buffers  Hold  Skew  CRPR   Uncertainty  Margin  Own delay  Need  Buffer delay  Sign-off - flow
============  =========  ========  =======  ====  ====  =====  ===========  ======  =========  ====  ============  ===============
macro inputs  1050       888       4.4      50.0  32.8  -10.9  8.0          10.0    -62.6      27.3  53.7          -1.3
scan shift    10776      2534      1.2      6.2   24.4  -13.3  8.0          10.0    -32.3      3.0   15.6          -0.4
functional    10854      509       2.6      5.8   26.6  -8.0   8.0          10.0    -37.0      5.3   31.7          -0.3
============  =========  ========  =======  ====  ====  =====  ===========  ======  =========  ====  ============  ===============

Skew here holds the 5% OCV of the clock paths as well, which CRPR takes
back on their common part. Three findings follow.

- The buffers overshoot. The buffered endpoints needed 27, 3 and 5 ps on
  average, and received 54, 16 and 32 ps of buffer delay. A hold buffer
  (a BUFx2) gives 12 to 14 ps, so a scan link that lacks 3 ps takes a whole
  one, and the tree stage repairs on placement estimates that later move.
- Macro inputs carry most of the need. The model's 50 ps of hold meets a
  register that changes about 28 ps after its clock, while the macro's clock
  came 33 ps after the launching registers' on average, OCV included. The
  worst inputs, the write data of weight bank 0 (below), needed 64 ps: that
  macro was clocked 47 ps after its own write-data registers.
- Scan links need little, and only because of skew. The mean link that took
  a buffer was clocked 11 ps later at capture than at launch after CRPR,
  which the 28 ps clock-to-output less 6.2 ps of scan-input hold, 8 ps of
  uncertainty and the 10 ps margin cannot absorb. The chains had been
  stitched by location alone, across the leaves of the tree.

The twelve buffered endpoints of largest need in each class are listed
below, with the flow's slack, the flow's timer on sign-off's extraction, and
sign-off's own slack (ps). On sign-off's extraction the flow's timer gives
sign-off's worst hold path (a scan link in ``u_residual``, +8.7 ps) to
0.1 ps: launch 149.2 ps, capture 171.2 ps, CRPR -16.6 ps, as in sign-off's
path report. On the flow's own extraction both arrivals come about 3 ps
earlier, and the slack 0.1 ps larger.

Macro inputs:

==========================================  ==========================================  ======  =======  =====  ====  ====  ============  ====  ====  ===================  ========
Endpoint                                    Launched at                                 Launch  Capture  CRPR   Hold  Own   Buffers / ps  Need  Flow  Flow, sign-off SPEF  Sign-off
==========================================  ==========================================  ======  =======  =====  ====  ====  ============  ====  ====  ===================  ========
u_wt_mem.bank[0].column[0].u_ram/wd_in[12]  u_wt_mem.bank[0].hold_wdata[12]$_DFF_P_/QN  150.0   197.1    -12.3  50.0  38.4  7 / 95.7      64.4  41.3  40.2                 40.2
u_wt_mem.bank[0].column[0].u_ram/wd_in[19]  u_wt_mem.bank[0].hold_wdata[19]$_DFF_P_/QN  150.5   197.1    -12.3  50.0  38.0  7 / 95.5      64.3  41.2  40.0                 40.1
u_wt_mem.bank[0].column[0].u_ram/wd_in[23]  u_wt_mem.bank[0].hold_wdata[23]$_DFF_P_/QN  150.5   197.1    -12.3  50.0  38.0  7 / 95.7      64.3  41.4  40.7                 40.8
u_wt_mem.bank[0].column[0].u_ram/wd_in[9]   u_wt_mem.bank[0].hold_wdata[9]$_DFF_P_/QN   149.7   197.1    -12.3  50.0  38.9  7 / 96.0      64.2  41.8  40.8                 40.9
u_wt_mem.bank[0].column[0].u_ram/wd_in[22]  u_wt_mem.bank[0].hold_wdata[22]$_DFF_P_/QN  150.5   197.1    -12.3  50.0  38.3  7 / 96.5      64.1  42.5  41.0                 41.1
u_wt_mem.bank[0].column[0].u_ram/wd_in[17]  u_wt_mem.bank[0].hold_wdata[17]$_DFF_P_/QN  150.3   197.1    -12.3  50.0  38.5  7 / 95.9      64.0  41.9  40.4                 40.5
u_wt_mem.bank[0].column[0].u_ram/wd_in[11]  u_wt_mem.bank[0].hold_wdata[11]$_DFF_P_/QN  149.7   197.1    -12.3  50.0  39.3  7 / 95.7      63.8  41.9  40.6                 40.6
u_wt_mem.bank[0].column[0].u_ram/wd_in[43]  u_wt_mem.bank[0].hold_wdata[43]$_DFF_P_/QN  151.4   197.1    -12.3  50.0  37.8  7 / 95.9      63.5  42.3  41.1                 41.1
u_wt_mem.bank[0].column[0].u_ram/wd_in[35]  u_wt_mem.bank[0].hold_wdata[35]$_DFF_P_/QN  151.3   197.1    -12.3  50.0  38.0  7 / 95.7      63.5  42.2  41.2                 41.2
u_wt_mem.bank[0].column[0].u_ram/wd_in[42]  u_wt_mem.bank[0].hold_wdata[42]$_DFF_P_/QN  151.4   197.1    -12.3  50.0  38.2  7 / 96.0      63.2  42.8  41.5                 41.5
u_wt_mem.bank[0].column[0].u_ram/wd_in[53]  u_wt_mem.bank[0].hold_wdata[53]$_DFF_P_/QN  151.6   197.1    -12.3  50.0  38.1  7 / 95.9      63.1  42.9  41.9                 41.9
u_wt_mem.bank[0].column[0].u_ram/wd_in[31]  u_wt_mem.bank[0].hold_wdata[31]$_DFF_P_/QN  151.4   197.1    -12.3  50.0  38.3  7 / 95.8      63.1  42.7  41.7                 41.7
==========================================  ==========================================  ======  =======  =====  ====  ====  ============  ====  ====  ===================  ========

Scan shift:

================================================  =============================================  ======  =======  ====  ====  ====  ============  ====  ====  ===================  ========
Endpoint                                          Launched at                                    Launch  Capture  CRPR  Hold  Own   Buffers / ps  Need  Flow  Flow, sign-off SPEF  Sign-off
================================================  =============================================  ======  =======  ====  ====  ====  ============  ====  ====  ===================  ========
u_cov_mem.bank[1].read_data_q[129]$_DFF_P_/SI     scan_in[13]                                    150.6   177.0    0.0   5.9   10.0  6 / 65.4      40.3  35.1  34.7                 36.1
u_cov_mem.bank[1].read_data_q[128]$_DFF_P_/SI     scan_in[14]                                    150.4   176.9    0.0   5.9   10.4  6 / 65.5      40.0  35.6  34.9                 36.3
u_cov_mem.bank[0].read_data_q[5]$_DFF_P_/SI       scan_in[11]                                    150.7   177.4    0.0   6.5   15.0  5 / 65.7      36.2  39.5  38.8                 40.2
u_lane[0].u_solver.product_a_low[29]$_DFF_P_/SI   scan_in[9]                                     151.5   172.9    0.0   7.6   12.1  4 / 51.3      34.9  26.4  26.6                 28.0
u_lane[0].u_solver.product_a_high[23]$_DFF_P_/SI  scan_in[8]                                     150.7   173.5    0.0   6.6   17.8  3 / 45.2      29.6  25.6  26.2                 27.6
u_lane[0].u_solver.product_a_high[6]$_DFF_P_/SI   scan_in[10]                                    151.9   173.2    0.0   6.5   18.4  4 / 53.2      27.4  35.8  35.6                 37.0
u_merge.cov_group[5]$_DFF_P_/SI                   u_residual.index_p[11]$_DFF_P_/QN              142.9   180.7    -7.4  5.9   28.3  4 / 53.0      26.0  37.0  36.4                 36.4
u_lane[0].u_solver.product_a_high[33]$_DFF_P_/SI  scan_in[7]                                     150.7   170.3    0.0   6.4   18.5  3 / 45.7      25.5  30.1  30.4                 31.9
u_merge.q_sym[0]$_DFF_P_/SI                       u_regs.symbol[3].load[6]$_DFFE_PP_/QN          144.2   181.5    -7.4  6.0   29.2  3 / 43.2      24.7  28.6  28.0                 28.1
u_merge.cov_group[3]$_DFF_P_/SI                   u_covariance.u_accum.group_id[3]$_DFFE_PP_/QN  143.0   180.9    -7.4  5.9   30.3  3 / 43.8      24.1  29.7  28.4                 28.4
u_core_reset.stage2$_DFF_P_/SI                    scan_in[12]                                    151.3   168.6    0.0   3.9   15.7  3 / 38.2      23.5  24.7  22.5                 24.0
u_merge.cov_group[4]$_DFF_P_/SI                   u_residual.index_q[47]$_DFF_P_/QN              146.0   180.5    -7.4  5.8   28.3  3 / 43.0      22.8  30.2  29.6                 29.7
================================================  =============================================  ======  =======  ====  ====  ====  ============  ====  ====  ===================  ========

Functional:

===============================  =============  ======  =======  ====  ====  ====  ============  ====  ====  ===================  ========
Endpoint                         Launched at    Launch  Capture  CRPR  Hold  Own   Buffers / ps  Need  Flow  Flow, sign-off SPEF  Sign-off
===============================  =============  ======  =======  ====  ====  ====  ============  ====  ====  ===================  ========
u_input.tone_data[56]$_DFF_P_/D  fft_tdata[56]  150.6   187.5    0.0   6.4   10.3  6 / 82.7      51.0  41.7  41.1                 42.6
u_input.tone_data[60]$_DFF_P_/D  fft_tdata[60]  150.7   187.6    0.0   6.4   10.2  6 / 82.8      51.0  41.8  41.3                 42.7
u_input.tone_data[62]$_DFF_P_/D  fft_tdata[62]  150.4   187.2    0.0   6.4   10.2  6 / 82.8      51.0  41.8  41.3                 42.8
u_input.tone_data[58]$_DFF_P_/D  fft_tdata[58]  150.9   187.5    0.0   6.4   10.2  6 / 82.4      50.8  41.6  41.1                 42.5
u_input.tone_data[59]$_DFF_P_/D  fft_tdata[59]  150.7   187.5    0.0   6.4   10.4  6 / 82.7      50.8  41.9  41.4                 42.8
u_input.tone_data[75]$_DFF_P_/D  fft_tdata[75]  150.6   186.8    0.0   6.5   10.1  7 / 84.3      50.7  43.6  43.1                 44.5
u_input.tone_data[73]$_DFF_P_/D  fft_tdata[73]  150.6   186.7    0.0   6.3   10.0  6 / 82.6      50.5  42.0  41.5                 43.0
u_input.tone_data[81]$_DFF_P_/D  fft_tdata[81]  150.6   187.1    0.0   6.5   10.5  7 / 84.1      50.5  43.6  43.1                 44.5
u_input.tone_data[61]$_DFF_P_/D  fft_tdata[61]  150.7   187.2    0.0   6.4   10.3  6 / 82.6      50.5  42.1  41.6                 43.1
u_input.tone_data[71]$_DFF_P_/D  fft_tdata[71]  150.6   186.9    0.0   6.4   10.1  6 / 82.7      50.5  42.2  41.7                 43.2
u_input.tone_data[63]$_DFF_P_/D  fft_tdata[63]  150.6   187.1    0.0   6.5   10.5  7 / 85.0      50.4  44.6  44.0                 45.5
u_input.tone_data[72]$_DFF_P_/D  fft_tdata[72]  150.6   186.8    0.0   6.3   10.3  6 / 82.7      50.3  42.4  42.0                 43.4
===============================  =============  ======  =======  ====  ====  ====  ============  ====  ====  ===================  ========

The functional paths of largest need are the FFT inputs, whose hold budget
is an external delay of 0 ps against the mean clock arrival, with the full
OCV of the reference latency and no CRPR. That need belongs to the port
budget and stays.

The margins follow from how far an endpoint's slack moves after its repair.
Sign-off's slack against the flow's routed slack, and the routed slack
against that of the stage that repaired it, are the following.

======================  =====  =====  =====  =========  =====  ======  ==============
Endpoints               Class  Count  Mean   Std. dev.  Least  Most    Worst sign-off
======================  =====  =====  =====  =========  =====  ======  ==============
every endpoint          macro  1050   -1.62  1.73       -6.59  +8.95   16.82
every endpoint          scan   10776  -0.50  0.65       -4.41  +13.60  8.68
every endpoint          data   10854  -0.17  2.12       -6.42  +15.35  13.62
every endpoint          all    22680  -0.39  1.61       -6.59  +15.35  8.68
flow slack under 20 ps  scan   5403   -0.32  0.26       -3.40  +1.41   8.68
flow slack under 20 ps  data   335    -0.40  1.03       -2.26  +15.35  13.62
flow slack under 20 ps  all    5738   -0.32  0.36       -3.40  +15.35  8.68
flow slack under 15 ps  scan   1885   -0.25  0.21       -1.49  +0.79   8.68
flow slack under 15 ps  data   14     -0.60  0.30       -1.07  -0.14   13.62
flow slack under 15 ps  all    1899   -0.25  0.22       -1.49  +0.79   8.68
======================  =====  =====  =====  =========  =====  ======  ==============

============  =================  =====  =====  =========  ======  ======  ======
Stage         Endpoints          Count  Mean   Std. dev.  0.1%    1%      Least
============  =================  =====  =====  =========  ======  ======  ======
tree stage    every endpoint     21244  -1.37  5.27       -25.98  -20.50  -60.84
tree stage    under 15 ps there  1936   +0.29  1.27       -2.38   -1.52   -3.36
global route  every endpoint     22593  -0.45  4.41       -31.07  -19.69  -37.08
global route  under 15 ps there  1920   +0.15  0.66       -2.58   -1.59   -2.89
============  =================  =====  =====  =========  ======  ======  ======

Endpoints within 15 ps of the margin, which the margin protects, lost at
most 3.4 ps from the tree stage or global route to the routed layout, and at
most 3.4 ps from the flow's extraction to sign-off's (endpoints under
20 ps). Larger moves happen only at endpoints with far more slack, such as
the input ports, whose reference arrival moves between stages. The
specification's section 11.6 derives the margins from these figures: 7 ps
for the repair at the tree stage and global route, 4 ps for the ECO.

2 Fixes
=======

Each class was repaired at its cause, in the clock tree script
(``flow/cts.tcl``), with the RTL, outline, limits and constraints unchanged.

- Macro inputs. Each macro's clock is planned by query
  (``flow/macro_clocks.tcl``): its buffer is fed from one tree level higher
  at a time, through a tap buffer beside that level's driver, until the
  worst hold slack at its inputs at FF reaches the margin plus 10 ps, as
  long as the setup slack at its inputs at SS stays above 50 ps and the move
  clocks it earlier (specification, section 10.4).
- Scan shift. After the tree is built, each chain is stitched again in the
  order of the tree (``flow/scan_order.tcl``): same flops, same length, same
  last flop, with the leaves taken latest first and the flops of a leaf in
  a nearest-neighbour path.
- Margins. ``HOLD_SLACK_MARGIN`` falls from 10 to 7 ps, and the ECO's from
  3 to 4 ps (specification, section 11.6).

3 Trials
========

The fixes were judged in trial layouts in a scratch copy of the repository,
each through the flow, the ECO and the views, read by ``make
cell-breakdown``, ``make accum-slack``, ``make port-clock`` and the flow's
own timing. Two were also timed by sign-off's slack check alone. Figures are
the flow's, on its own extraction after the ECO, unless marked.

=====  =====================================================  ===================  ======  =============  =============
Trial  Change                                                 Hold buffers         Placed  Flow setup,    Sign-off
                                                              (macro, scan,                hold (ps)      setup, hold
                                                              functional)                                 (ps)
=====  =====================================================  ===================  ======  =============  =============
T1     Climb with the macro's buffer beside its leaf, scan    2,521 (662, 174,     56,124  +27.5, +7.9    n/r
       order, margins 7 and 4 ps                              1,685)
T2     T1 with R14's margins, 10 and 3 ps                     2,518 (648, 201,     56,121  +24.7, +9.7    +33.0, +9.7
                                                              1,669)
T3     The macro's buffer beside the higher level's driver    tree stage only      n/r     n/r            n/r
T4     The nearest tree net within 60 um of the macro         tree stage only      n/r     n/r            n/r
T5     A tap beside the level's driver, the macro's buffer    2,110 (780, 185,     55,837  +27.2, +7.3    n/r
       beside the macro, the root's net never tapped          1,145)
T6     T5 with a repeater every 80 um of the tap's wire       tree stage only      n/r     n/r            n/r
T7     T5 with the root's net tapped too                      tree stage only      n/r     n/r            n/r
T8     T7, a level taken only if it clocks the macro earlier  2,301 (730, 166,     56,036  +19.3, +7.6    +26.9, +7.4
                                                              1,405)
T9     T8, keeping 60 ps of hold at the read registers        2,059 (782, 164,     55,660  +29.3, +8.0    n/r
       (after R15, below)                                     1,113)
=====  =====================================================  ===================  ======  =============  =============

``n/r`` marks a figure that was not recorded.

T1 showed that the classes yield to their causes: the macro inputs fell
from 3,852 to 662 buffers and the scan links from 2,926 to 174. Its clock
tree came out 33 ps slower at SS, though (a mean insertion of 306 ps at the
port registers against R14's 273 ps), since the macros hung long stubs on
the tree's top nets, the root buffer's among them, which slowed every
register below. T2 repeated T1 with R14's margins and took almost as many
buffers, so the causes, not the margins, carry the gain.

T3 moved the macro's buffer next to the higher level's driver instead, so
that the macro's own net took the long wire and its 25 fF pin load. At the
tree stage the macros then came 4 to 288 ps later rather than earlier, and
the climb went on to the clock port. T4 looked for the nearest tree net
within 60 um of each macro and found none above leaf level for five of the
ten. T5 put a tap buffer beside the tapped level's driver, so that the tree
net takes a short stub and the long wire hangs on the tap, and kept the
macro's buffer beside the macro: the tree's insertion came back to within
6 ps of R14's and the buffers fell to 2,110.

The weight macros stand at the far end of the long leg, 200 um and more from
the top of the tree, and their worst inputs stayed 11 and 29 ps short of
zero hold slack at the tree stage. T6 put repeaters along the tap's wire,
and T7 let the tap stand on the root buffer's net. Both clocked the weight
macros later than T5 (23 ps earlier than at their leaf, against 35), since
each stage or the longer wire costs more than the level gains. T8 therefore
takes a level only if it clocks the macro earlier: two macros near the root
(channel bank 0 and the upper delay-line macro) then move one level more,
and the weight macros stay at two levels up. T8's functional class took 260
buffers more than T5's and its flow setup slack is 8 ps lower, on paths away
from the two macros that moved. That difference was not traced further. Both
layouts lie far below the target of 3,950, and sign-off's slack check passed
on T8.

T3 to T8 ran one after another in one build folder, and each was started
once the previous trial's tree stage had been read, so a trial's later
stages could overlap the next trial's start. Their tree-stage figures come
from their own logs. The routed figures of T5 and T8 are those of the build
after it ended, and R15 below rebuilt the chosen layout from the sources in
the development checkout.

4 Runs R15 and R16
==================

R15 is ``make signoff`` at commit 23d156c, which holds T8's scripts, in the
development checkout. It rebuilt T8's layout: the tree stage and global
route inserted the same 1,242 and 993 hold buffers, and the macros took the
same levels. Sign-off's slack check passed, with hold at FF +7.4 ps as in
T8.

The hold record of R15 showed 96 endpoints in ``u_ch_mem`` with three hold
buffers each between channel bank 0's read outputs and its read registers.
At the tree stage those paths had 46 ps of hold at SS, and at global route,
whose estimates moved the long clock paths of both ends, 7 ps without the
buffers, so the repair at global route added them at SS. Channel bank 0 had
been moved to the top of the tree, 116 ps ahead of the registers' mean at
SS, while its read registers sit behind a clock gate about 60 ps after the
mean, and the read data change only 196 ps after the macro's clock at every
corner, since the macro's model is typical only. The review of the plan
found the same case (section 3 of the design review, R3-3).

The plan now also keeps 60 ps of hold slack at the read registers, at SS
and FF, when it moves a macro: the plan's estimate of 54 ps on those paths
fell to 7 ps at global route, 47 ps less, and the repair margin adds 7 ps.
R15 was stopped after its slack check to rebuild with that rule, and its
timing readings at SS and FF were kept for the margins (specification,
section 11.6). Trial T9, with the read floor, took 2,059 hold buffers (782,
164 and 1,113), with the flow's setup slack at +29.3 ps and hold at
+8.0 ps, and channel bank 0 stayed two levels above its leaf's feed.

R16 is ``make signoff`` at commit c7e6844 in the development checkout,
with the lock compared and ``--record``. It rebuilt the layout of T9 (the
same hold buffers at every stage), ran the whole sign-off on the hand-off
folder and the project's own checks, in 52 minutes. A commit during the run
(49bb4ac, one shared procedure for the walk up the tree) was rebuilt in a
scratch copy and gave the same DEF, netlist and GDS byte for byte.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 410 s
   PASS  clocks       16 of 16 items passed, 1448 s
   PASS  drc          3 of 3 items passed, 2135 s
   PASS  power        4 of 4 items passed, 2337 s
   PASS  ir           2 of 2 items passed, 2545 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rodeo_rfc: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   10 passed, 0 failed

R16 against R14, the layout of release 1.0 (sign-off's figures unless
marked as the flow's or an own check):

======================================  ============  ============
Figure                                  R14           R16
======================================  ============  ============
Hold buffers (``make cell-breakdown``)  7,901         2,059
of which at macro inputs                3,852         782
of which on scan shift paths            2,926         164
of which on functional paths            1,123         1,113
Placed cells                            62,132        55,660
Cell area, um2                          9,550.8       9,051.6
Power at SS, mW                         54.2          54.0
of which macros (estimate)              37.7          37.7
of which standard cells                 16.5          16.3
Setup slack at SS                       +32.0 ps      +38.8 ps
Hold slack at FF                        +8.7 ps       +7.9 ps
Port skew, SS and FF (limit 44.45 ps)   10.5, 11.5    14.5, 12.0
Port registers from their mean (own)    13.3, 12.3    14.5, 13.1
Clock slew at the registers, TT         25.1 ps       24.0 ps
Mean clock arrival at SS, FF            271.9, 166.4  279.9, 171.4
Accumulator loop at SS (own)            +106.1 ps     +103.2 ps
Static drop, VDD and VSS                0.99, 0.75%   0.98, 0.75%
SLVT share (own)                        8.8%          7.7%
Wire length, um                         469,405       475,421
======================================  ============  ============

Hold buffers fell by 5,842, and the placed cells by 6,472, since timing
repair also needed 578 fewer buffers and inverters. The standard cells'
power fell by 0.2 mW (clock 3.5, registers 7.6, other logic 5.2, leakage
2.3 mW), less than the buffers' share of the area suggests, since a hold
buffer toggles only with its data. The clock tree's mean arrival rose by
8 ps at SS, from the taps on its upper nets, and the port registers stay
within 14.5 ps of the mean. The wire length rose by 1.3%, most of it from
scan links between branches of the tree. Setup improved by 6.8 ps, and
hold at FF is 0.8 ps lower, as the lower margin intends. The worst hold
path at FF is the scan link from the second to the first stage of the core
reset synchronizer (+7.9 ps).

The hold record of R16 (``make hold-record``) confirms the margins at FF:
endpoints within 15 ps of the margin moved by at most -2.65 ps from the
tree stage and -2.58 ps from global route, and sign-off read at most
2.49 ps less than the flow's extraction at endpoints under 20 ps. The
buffered macro inputs need -1.4 ps on average, so their buffers now come
from the repair's overshoot and from the two weight macros, which keep a
need of up to 29 ps.

Not rerun on this layout: the 19-offset sweep of the bump grid. Three of
its offsets were run on T9's layout, which R16 rebuilt byte for byte
(``make ir-offset``). At (12.5, 0) um, the worst offset of the sweep on
R07's layout (2.26% and 2.10%), the drop is 2.25% of VDD and 2.09% of VSS,
at (6.25, 0) um 2.23% and 0.81% (2.24% and 0.81% before), and at
(12.5, 25) um 2.21% and 2.09% (2.22% and 2.10% before).

