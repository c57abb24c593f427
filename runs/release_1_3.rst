.. ============================================================================
.. release_1_3.rst : the counter fix in metal, runs R22 to R24
.. ============================================================================

=================================================
R22 to R24: release 1.3, the counter fix in metal
=================================================

1 Fault
=======

Release 1.2 cleared an error counter on a firmware write and lost an
increment of the same cycle, while the ``STATUS`` bit set by that event
stayed set. Firmware that reads a counter and its bit and then clears both
could so find the bit set and the counter at 0 for the same event. Release
1.3 keeps the increment: a write in the cycle of an increment leaves the
counter holding that increment (specification, section 3.3; interface,
sections 3 and 4). In ``rtl/rfc_regs.sv`` the change is one branch of the
counters' register process (``eco/counter_clear.patch``). Release 1.2's
file stays in ``base/rtl/``, from which the base layout is rebuilt.

2 Testbench
===========

The model's counter write and a collision test of each of the five
counters at the end of the ``counters`` run are the only changes of
``tb/`` (commit 7647402). Each test streams increments of one counter with
a known period, writes the counter, reads it back a whole number of
periods later, checks at the ports that the stream ran unchanged, and
expects exactly the increments of those cycles, the write's own included.
Nothing of the testbench was removed or weakened. The whole diff of
``tb/`` against release 1.2 (commit a95d166) is quoted in section 9.

``make counter-rule`` runs the ``counters`` run on rtl/ and on the release
1.2 sources, where it must fail with a collision error for every counter.
Its last run, in R23, printed the lines below.

.. code-block:: text

   current RTL: BENCH PASS, a collision test of each of the five counters
   release 1.2 RTL: 6 collision errors, one or more for each counter
   PASS counter_rule

On the release 1.2 sources the run ends as follows (the simulator's log of
that check).

.. code-block:: text

   BENCH ERROR 51639.837 ns edge 58088: DROPPED_CNT read after a write in the
     cycle of an increment: expected 0x24 (36), got 0x23 (35)
   BENCH ERROR 56919.837 ns edge 64027: MISSING_CNT read after a write in the
     cycle of an increment: expected 0x1f (31), got 0x1e (30)
   BENCH ERROR 62099.837 ns edge 69854: STALE_CNT read after a write in the
     cycle of an increment: expected 0x24 (36), got 0x23 (35)
   BENCH ERROR 67431.837 ns edge 75851: OVERRUN_CNT read after a write in the
     cycle of an increment: expected 0x1c (28), got 0x1b (27)
   BENCH ERROR 67523.837 ns edge 75955: OVERRUN_CNT read after a write in the
     cycle of an increment: expected 0x23 (35), got 0x22 (34)
   BENCH ERROR 73991.837 ns edge 83230: PIVOT_CNT read after a write in the
     cycle of an increment: expected 0x2 (2), got 0x1 (1)
   BENCH FAIL counters: 6 errors

On rtl/ the same run checks 21 collisions and writes each counter in every
phase of its increment stream where an increment falls, and ends with
``BENCH PASS``. The old rule loses one increment in each collision where
the write falls in the cycle of an increment: once per counter, and twice
for ``OVERRUN_CNT``, whose stream has two such phases.

The check was also given the new ``rfc_regs.sv`` as the release 1.2 file,
and failed as it must: ``FAIL counter_rule: the counters run passes on the
release 1.2 RTL``. Sign-off's faults check plants
``tests/cases/faults/counter_old_rule.patch``, which restores the old rule
in rtl/, in a copy of the project and requires the bench to fail. That is
the mutant of the old rule, and R23 caught it (section 5).

3 Base
======

The base layout is rebuilt from rtl/ with ``base/rtl/rfc_regs.sv`` in
place of its namesake. Its hand-off views must equal release 1.2's, whose
checksums from run R21 stand in ``base/SHA256SUMS``, and ``make signoff``
compares them (own check ``base``). The first rebuild in this work and
every later one, R23 among them, gave the ten views of R21 byte for
byte (section 7 lists them).

4 The ECO stage
===============

4.1 Spare choice
----------------

Trial E1 of release 1.2 showed that a new register took the spare flop
nearest the mean place of its connections, which the far driver of its
reset term pulled 40 um away from its data source. A new register now
takes the free spare flop of its clock with the least sum of distances to
the nearest pin of each net at the leaves of its data cone and to its
loads. Sums within 2 um count as equal, and the nearer data source then
decides. A gate takes the free spare of its cell with the least sum of
distances to the nearest pin of each of its nets, and gates are placed
from the reconnected pins back towards the patch's inputs, so that the
last gate of a late path stands at its endpoint. Placed in the other
order, the counter fix's gates lay up to 90 um from their flops: its
patch paths kept +43.5 ps of setup at SS against +84.4 ps, with 2,227 um
of wire against 1,972 um.

E1's patch was made again in a scratch clone of commit 823d54f (case E1r):

=======================================  ===================  ===================
Figure                                   E1 (release 1.2)     E1r
=======================================  ===================  ===================
Spare of ``u_weight.stale_flag``         ``spare_23_flop1``   ``spare_34_flop1``
Distance to its data source              about 40 um          3.0 um
Distance to its load                     not logged           27.8 um
Patch, mapped gates                      5 cells, 4 inv., 10  3 cells, 2 inv., 6
Groups used                              5                    3 (34 to 36)
Touched nets, wire before and after      26, 161 to 805 um    16, 103 to 489 um
Patch paths, setup at SS, hold at FF     +137.7, +16.1 ps     +170.8, +20.4 ps
Whole design, flow, setup SS, hold FF    +18.8, +9.7 ps       +18.8, +9.7 ps
Hold repair                              none in the stage    none needed
=======================================  ===================  ===================

The flop's data cone still reaches a base net whose two pins stand at
about (118, 11) um, which the patch script took as the reset term: 183 um
of the cone's 186 um is the wire to it, and no choice of spare shortens
that, since the script taps the net that it finds equal and not the
nearest such net. Sign-off's frozen, equiv and slack checks alone passed on
E1r's layout: no cell added, removed, resized or moved, 16 nets rerouted,
+32.9 ps of setup at SS and +9.2 ps of hold at FF, the base's figures.

4.2 Hold repair
---------------

After routing and extraction the stage finds every path through a pin
that the patch connected whose hold slack at either corner lies at or
below the ECO's margin of 4 ps, above the SDC's 8 ps of hold uncertainty.
The delay goes in front of the first pin of the path that the patch may
move, a new register's ``D`` or a reconnected pin, as the nearest free
``BUFx4`` or a pair of ``INVx1`` of one group, and the touched nets are
routed and extracted again. The loop stops after six rounds, and the
stage fails on a miss left, on a lack of spares, on a miss with no pin
that the patch may move, and on a repaired pin whose setup turns negative.

Case H1 (``tests/cases/eco_hold/late_sum_bit.patch``) makes a genuine hold
miss. A new flop stores the complement of ``u_accum.group_data[18]`` and
``sum_data[18]`` takes it one cycle late, so the new flop's ``D`` joins
the source flop's output straight, and the flop takes the spare 1 um from
it. Run in the same scratch clone:

.. code-block:: text

   u_covariance.group_bit_low$_DFF_P_ on spare_17_flop0: 1.2 um from its
     data source, 1.2 um to its data cone's nets, 8.9 um to its loads
   hold round 1: spare_17_flop0/D at -2.4 ps takes spare_17_buf
     (BUFx4_ASAP7_75t_L), 1.5 um away
   hold repair: spare_17_flop0/D from -2.4 to +14.6 ps on spare_17_buf,
     setup +716.5 ps
   hold repair: 1 endpoints, 1 spare cells, 1 rounds, margin 4.0 ps
   touched nets: 5, 15.4 um of wire before, 23.5 um after
   slow: setup 18.8 ps, hold 25.2 ps
   fast: setup 241.3 ps, hold 9.7 ps

The miss ran from ``u_covariance.group_data[18]`` to the new flop's
``D``: the launch clock, behind the group's clock gate, arrives 31 ps
before the capture clock at FF, against 32 ps of clock-to-output and
4.8 ps of hold time. Before the repair the stage left the fast corner's
worst hold at -2.4 ps, and the old stage would have passed it. After it,
the paths through the patch keep +13.7 ps of hold at FF and +716.5 ps of
setup at SS. Sign-off's frozen, equiv and slack checks alone passed on
H1's layout, with no cell added, removed, resized or moved, +32.9 ps of
setup at SS and +9.2 ps of hold at FF.

A miss on this layout is small, since the tree holds neighbouring flops
within about 10 ps at FF, and any gate between two flops clears it. With
higher margins given on the command line, for a test only, the loop met
30 ps in two rounds with five cells and 120 ps in six rounds with 18
cells, and failed as it should at 300 ps after six rounds.

4.3 Patch size
--------------

The patch script rebuilt every net that random patterns rarely set, since
such a net looks constant. The counter fix then rebuilt the address
decodes and the saturation terms of all five counters: 62 cells and 17
inverters on 85 inputs, mapped onto 115 spare gates in 25 groups. The
flow's setup at SS fell to -199.5 ps, and placed by the gates' mean places
to -72.3 ps. A rare net is now matched to a base net of the same cut-point
support by its whole truth table, simulated in full up to 20 cut points.
The patch fell to 15 cells and 12 inverters on 22 inputs, mapped onto 32
spare gates.

4.4 Reference of the equivalence check
--------------------------------------

R22, the first whole sign-off run of the fix (the uncommitted work after
commit 209fd31, without ``--record``, stopped during the faults check),
judged the fixed layout against a new synthesis of rtl/. All checks that
ended passed, frozen and LVS among them, but equiv left 47 registers
undecided:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1352 s
           error registers: 47 of 10811 registers' next states are undecided:
           u_covariance.prod_data[61], u_residual.hd_ri[10], u_residual.hd_ri[11],
           u_residual.hd_ri[12], u_residual.hd_ri[13] and 42 more

The new synthesis of rtl/ has 50,225 cells against the base's 50,778,
and builds the residual's products otherwise. R22a, the equiv check alone
against a synthesis that follows the base's choices of operators, left the
same 47 registers undecided; that synthesis followed 139 of the 149
operators. R22b judged the same layout against the base's synthesis with
the patch spliced in (``scripts/eco_patch.py --spliced``), and passed in
80 s. That netlist is now sign-off's reference (``files.synth``). The
proof of the fixed layout against rtl/ is ``make equivalence-routed``,
which proved the hand-off netlist of R22's layout equal to rtl/ in one
minute, and sign-off's rtl check, which compares the layout with rtl/.

5 Fixed layout, run R23
=======================

R23 is ``make signoff`` at commit 40754f0 from an empty build folder on a
new machine, with only documents changed in the tree. It rebuilt the base,
whose ten views equalled ``base/SHA256SUMS`` (own check ``base``), made the
fix with ``make eco-metal``, whose ten views equalled those of the stage's
first run byte for byte, and judged the fixed layout with ``--record``:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 145 s
   PASS  slack        36 of 36 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 271 s
   PASS  equiv        6 of 6 items passed, 649 s
   PASS  rtl          7 of 7 items passed, 1071 s
   PASS  routing      6 of 6 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 1298 s
   PASS  mutants      2 of 2 items passed, 1345 s
   PASS  ir           2 of 2 items passed, 1462 s
   PASS  faults       1 of 1 items passed, 1011 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rodeo_rfc: 30 passed; not applicable: antenna, rebuilt, levels, record
   === signoff: PASS (2481 s)

The 12 own checks of ``make signoff`` passed on the fixed layout: base,
hand-off, floorplan, SLVT, spares, accumulator loop, port clock, scan
shift, four-state, abstract outline, equivalence against rtl/ and the
counter rule. The planted fault of the old rule was caught by the bench:
``BENCH FAIL counters: 6 errors``. Against R21:

=============================================  ======================  ======================
Figure                                         R21, release 1.2        R23, release 1.3
=============================================  ======================  ======================
Frozen: cells added, removed, resized, moved   n/a                     0, 0, 0, 0
Frozen: base layers, pins, outline             n/a                     0, 0, 0 changes
Nets routed again                              n/a                     71
Setup at SS, hold at FF                        +32.9, +9.2 ps          +33.1, +9.2 ps
Paths through the fix, setup SS, hold FF       n/a                     +84.4, +29.7 ps
Port-register skew at SS, FF                   10.7, 10.0 ps           10.9, 10.2 ps
Port registers from their mean, SS, FF         13.6, 8.4 ps            13.5, 8.4 ps
Clock slew at TT                               23.0 ps                 23.0 ps
Accumulator loop at SS                         +76.2 ps                +76.2 ps
Static drop, VDD and VSS                       1.01%, 0.75%            1.01%, 0.75%
Power at SS, leakage                           54.02, 2.16 mW          54.02, 2.16 mW
Wire                                           478,199 um              479,678 um
Placed cells, SLVT share                       56,145, 4.0%            56,145, 4.0%
Utilization of the L                           54.1%                   54.1%
Spares used, free (ties aside)                 0, 700                  32, 668
Farthest register from a whole group           18.8 um                 18.8 um
Scan chains, shift                             15 x 711/712, 182       the same, pass
Coverage, lines and branches                   99.0%, 97.4%            99.0%, 97.4%
Mutants, all and control                       96.7%, 90.0%            96.7%, 90.0%
RTL compare points on random cycles            1,098                   1,100
Reference netlist                              50,768 cells            50,795 cells
=============================================  ======================  ======================

The 71 rerouted nets are the 32 nets that the fix adds, the tie nets of the
ten groups used, whose pins on the used gates were freed, and 29 nets of
the base; the stage's own count of 69 touched nets leaves out two of these,
which was not traced further. Sign-off's setup at SS rose by 0.2 ps and its
port skew by 0.2 ps; the cause of these two small shifts was not traced.
The stage's worst paths through the nets that the fix touched are
``u_lane[0].u_solver.pivot_inc`` to ``u_regs.counter[2].value[8]`` (+84.4
ps of setup at SS, through base logic of the pivot counter whose nets the
fix taps as inputs) and the scan link from ``u_regs.counter[0].value[0]``
to ``u_regs.counter[0].value[5]`` (+29.7 ps of hold at FF, a flop whose
output the fix now also loads). R23's figures were written to
``runs/signoff.csv`` as the record of level ``rodeo_rfc``, committed with
this record.

6 Unfixed base and full layout
==============================

Run U1, ``make equivalence-unfixed`` at commit 40754f0 on the build of
R23, judged the unfixed base against the same reference netlist, and
failed as it must on exactly the five changed registers:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 64 s
           fail registers: 5 of 10811 registers' next states differ from the
           synthesised netlist: u_regs.counter[0].value[0],
           u_regs.counter[1].value[0], u_regs.counter[2].value[0],
           u_regs.counter[3].value[0], u_regs.counter[4].value[0]


Run F1 took rtl/ through the whole flow once, in a scratch clone of commit
209fd31 with the fixed ``rfc_regs.sv``, to see that the next full-mask
revision closes. Nothing of it is released.

==========================================  ================  ===================
Figure                                      F1, rtl/ in full  R21, release 1.2
==========================================  ================  ===================
Synthesized cells, flops                    50,225, 10,760    50,778, 10,760
Placed cells, spares among them             55,663, 795       56,145, 750
Spare groups, farthest register             53, 18.8 um       50, 18.8 um
Flow's setup at SS, after routing           +21.6 ps          +26.9 ps
Flow's setup and hold after the ECO         +23.8, +9.0 ps    +18.8, +9.7 ps
Global route overflow                       0                 0
Router markers                              0                 0
Scan chains                                 15 of 712 or 713  15 of 711 or 712
==========================================  ================  ===================

The full layout closes with the flow's margins of release 1.2. Sign-off
was not run on it.

7 Release run, R24
==================

R24 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
8a60cb2, the commit that adds R23's record and this record's sections up
to 6, with an empty build folder and the locked limits beside the clone.
It took 53 minutes, with the drop sweep D1 below running beside it from
its 19th minute on. It rebuilt release 1.2's ten views byte for byte
(own check ``base``), and ``make eco-metal`` gave the ten views of R23
byte for byte, with the checksums of the integration notes, section 1.
Sign-off compared the lock and R23's record and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  slack        36 of 36 items passed, 168 s
   PASS  lvs          7 of 7 items passed, 288 s
   PASS  rtl          7 of 7 items passed, 869 s
   PASS  gatesim      20 of 20 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 1305 s
   PASS  mutants      2 of 2 items passed, 1381 s
   PASS  ir           2 of 2 items passed, 1587 s
   PASS  faults       1 of 1 items passed, 1133 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rodeo_rfc: 31 passed; not applicable: antenna, rebuilt, levels
   === signoff: PASS (2730 s)

The record check found each of R23's 15 recorded figures measured again
and equal (setup +33.1 ps, hold +9.2 ps, wire 479,678 um, power 54.017
mW, 50,795 reference cells among them). The 12 own checks passed again,
and every figure of the table in section 5 came out as in R23: frozen 0,
0, 0, 0 with 71 nets rerouted, port-register skew 10.9 ps at SS and 10.2
ps at FF, port registers 13.5 ps and 8.4 ps from their mean, clock slew
23.0 ps, accumulator loop +76.2 ps, drop 1.01% of VDD and 0.75% of VSS,
coverage 99.0% and 97.4%, mutants 96.7% and 90.0%, 1,100 RTL compare
points on random cycles, SLVT 4.0%, utilization 54.1%, and the planted
old rule caught by the bench with 6 errors.

Run D1, the drop sweep of the integration notes, section 6 (``make
ir-sweep``: sign-off's IR check alone at 19 offsets of the bump grid and
at the signed-off one), ran beside R24 on the build folder of commit 8a60cb2,
whose fixed views equal R24's byte for byte. It took 85 minutes, four
offsets at a time, and gave every cell of release 1.2's table again:

.. code-block:: text

   =====  ==========  ==========  ==========  ==========
   x / y  0           12.5        25          37.5
   =====  ==========  ==========  ==========  ==========
   0      1.01, 0.75  1.02, 0.82  0.83, 0.95  1.03, 0.87
   6.25   2.22, 0.81  2.16, 0.89  2.20, 1.05
   12.5   2.25, 2.08  2.20, 2.04  2.20, 2.09  2.20, 2.04
   18.75  1.98, 1.81
   25     1.66, 1.45  1.59, 1.43  1.57, 1.50  1.61, 1.42
   37.5   0.94, 1.10  0.95, 1.12  0.80, 1.20  0.95, 1.13
   =====  ==========  ==========  ==========  ==========

   worst: (12.5, 0) with 2.25% of VDD and 2.08% of VSS, over 20 offsets

8 Not done and known weaknesses
===============================

- Sign-off's equivalence check compares the fixed layout with the base's
  synthesis patched by the same script that made the fix, not with a new
  synthesis of rtl/, which it left undecided (section 4.4). The patched
  netlist is checked against the new synthesis by simulation only; the
  proof against rtl/ is the project's own equivalence check.
- The hold repair was exercised on one genuine miss of 2.4 ps. A miss on a
  path with no pin that the patch may move (a new flop's scan link) stops
  the stage rather than being repaired.
- The patch script taps the base net that it finds equal, not the nearest
  such net, and maps onto the smallest cells, so the fix used 18 of the
  100 NOR2 and no AOI22 or OAI22.
- The spare flops' scan links and the chains are unchanged, since the fix
  uses no flop; a fix that does was tried only in case E1r.
- The drop sweep samples the bump offsets every 12.5 um, and every 6.25
  um in x where the drop peaks; the drop between samples was not
  computed. ``.ci/run``, with the planted-fault check, passed in clean
  clones of commit c3d407d in 23 minutes and of commit f5a2e0b, which
  adds R24's and the sweep's results, in 22 minutes.

9 Diff of the testbench against release 1.2
===========================================

.. code-block:: diff

   diff --git a/tb/rfc_model_pkg.sv b/tb/rfc_model_pkg.sv
   index f326114..e82447e 100644
   --- a/tb/rfc_model_pkg.sv
   +++ b/tb/rfc_model_pkg.sv
   @@ -402,8 +402,9 @@ package rfc_model_pkg;
            // Groups put into the solver queue, which may find it full
            int           queued;

   -        // Counters and sticky bits
   +        // Counters, their increments at the latest edge, and sticky bits
            int           count [5];
   +        int           step [5];
            bit [6:0]     sticky;

            // Saturation seen in the accumulator, per entry, for one watched group
   @@ -462,6 +463,7 @@ package rfc_model_pkg;
                queued = 0;
                for (int i = 0; i < 5; i++) begin
                    count[i] = 0;
   +                step[i] = 0;
                end
                sticky = 7'b0000010;
            endfunction
   @@ -474,6 +476,7 @@ package rfc_model_pkg;
            endfunction

            function void increment(int counter);
   +            step[counter]++;
                if (count[counter] < 65535) begin
                    count[counter]++;
                end
   @@ -490,6 +493,9 @@ package rfc_model_pkg;
            function void clock_edge(longint c, bit tone_valid, logic [83:0] ports, logic [13:0] index,
                                     bit dec_valid, logic [23:0] d, logic [13:0] dec_index);
                rfc_decision decision;
   +            for (int i = 0; i < 5; i++) begin
   +                step[i] = 0;
   +            end
                if (tone_valid) begin
                    accept_tone(c, ports, index);
                end
   @@ -777,8 +783,10 @@ package rfc_model_pkg;
                alt_pending[g] = 0;
            endfunction

   +        // A write clears the counter but keeps the increment of its own
   +        // cycle, so it is modelled right after that cycle's edge
            function void counter_write(int counter);
   -            count[counter] = 0;
   +            count[counter] = step[counter];
            endfunction

            function void status_write(logic [31:0] value);
   diff --git a/tb/rodeo_rfc_tb.sv b/tb/rodeo_rfc_tb.sv
   index 48db7f8..e38b8f5 100644
   --- a/tb/rodeo_rfc_tb.sv
   +++ b/tb/rodeo_rfc_tb.sv
   @@ -410,6 +410,7 @@ module rodeo_rfc_tb;
            end
            if (core_live) begin
                model.clock_edge(c, tone_taken, fft_tdata, fft_tuser, dec_taken, dec_tdata, dec_tuser);
   +            stream_edge(c);
                if (tone_taken) begin
                    sent_q.push_back({fft_tuser, stim_d(fft_tuser)});
                    if (first_accept_edge < 0) begin
   @@ -1991,6 +1992,290 @@ module rodeo_rfc_tb;
            check_registers();
        endtask

   +    // ========================================================================
   +    // Counter writes that meet an increment
   +    // ========================================================================
   +    // A counter written in the cycle of one of its increments keeps that
   +    // increment. An access reaches the core a fixed but unknown number of
   +    // core edges after its setup edge, the same for a read and a write. Each
   +    // test therefore runs a stream of increments that repeats with a known
   +    // period, writes the counter, and reads it back with a whole number of
   +    // periods between the two setup edges. The read must then return the
   +    // increments of exactly that many cycles, the write's own cycle included.
   +    // The model takes each access at the edge after its setup edge.
   +    localparam real PCLK_NS       = 4.0;
   +    localparam int  STREAM_MARGIN = 32;
   +
   +    string       counter_names [5] = '{"MISSING_CNT", "DROPPED_CNT", "PIVOT_CNT", "STALE_CNT", "OVERRUN_CNT"};
   +    real         clk_rise_ns;
   +    int          stream_counter = -1;
   +    int          stream_steps [longint];
   +    longint      model_write_edge = -1;
   +    longint      model_read_edge = -1;
   +    int          model_read_count;
   +
   +    always @(posedge clk) begin
   +        clk_rise_ns = $realtime;
   +    end
   +
   +    function automatic void stream_edge(longint c);
   +        if (stream_counter < 0) begin
   +            return;
   +        end
   +        stream_steps[c] = model.step[stream_counter];
   +        if (c == model_write_edge) begin
   +            model.counter_write(stream_counter);
   +        end
   +        if (c == model_read_edge) begin
   +            model_read_count = model.count[stream_counter];
   +        end
   +    endfunction
   +
   +    // Core edge count at a coming time, or -1 when that time lies within
   +    // 50 ps of a clk edge, where the crossing could go either way. It is
   +    // called away from clk edges, so that edge_count and clk_rise_ns agree.
   +    function automatic longint edge_count_at(real time_ns);
   +        real    ahead;
   +        real    offset;
   +        longint edges;
   +        ahead = time_ns - clk_rise_ns;
   +        edges = longint'($floor(ahead / period_ns));
   +        offset = ahead - real'(edges) * period_ns;
   +        if (offset < 0.05 || offset > period_ns - 0.05) begin
   +            return -1;
   +        end
   +        return edge_count + edges;
   +    endfunction
   +
   +    // An access whose setup edge count, modulo the period, is one that the
   +    // mask allows. apb_access started within a pclk cycle sets up at the
   +    // second pclk edge after its start.
   +    task automatic timed_access(bit write, int counter, int period, logic [31:0] allowed,
   +                                output logic [31:0] rdata, output longint setup_edge);
   +        bit    err;
   +        int    tries;
   +        bit    found;
   +        real   setup_ns;
   +        string what;
   +        what = $sformatf("%s %s", counter_names[counter], write ? "write" : "read");
   +        found = 0;
   +        for (tries = 0; tries < 128 && !found; tries++) begin
   +            @(posedge pclk);
   +            setup_ns = $realtime + 2.0 * PCLK_NS;
   +            #0.5;
   +            if ($realtime - clk_rise_ns < 0.02 || $realtime - clk_rise_ns > period_ns - 0.02) begin
   +                #0.25;
   +            end
   +            setup_edge = edge_count_at(setup_ns);
   +            if (setup_edge >= 0) begin
   +                found = allowed[int'(setup_edge % period)];
   +            end
   +        end
   +        if (!found) begin
   +            fail($sformatf("%s: no pclk edge in 128 gave the setup edge wanted", what));
   +        end
   +        if (write) begin
   +            model_write_edge = setup_edge + 1;
   +        end else begin
   +            model_read_edge = setup_edge;
   +        end
   +        apb_access(write, MISSING_CNT + 12'(4 * counter), 32'hFFFF_FFFF, rdata, err);
   +        if (err) begin
   +            fail($sformatf("%s ended with PSLVERR", what));
   +        end
   +    endtask
   +
   +    // One write and one read of the counter during its stream
   +    task automatic stream_pair(int counter, int period, logic [31:0] allowed, output longint write_setup);
   +        string       name;
   +        logic [31:0] value;
   +        longint      read_setup;
   +        longint      first;
   +        longint      last;
   +        int          sum;
   +        name = counter_names[counter];
   +        timed_access(1'b1, counter, period, allowed, value, write_setup);
   +        timed_access(1'b0, counter, period, 32'd1 << int'(write_setup % period), value, read_setup);
   +        $display("collision %s: write set up at edge %0d, read %0d edges later, %0d counted, model %0d",
   +                 name, write_setup, read_setup - write_setup, value, model_read_count);
   +        expect_equal($sformatf("%s read after a write in the cycle of an increment", name), value,
   +                     model_read_count);
   +
   +        // The stream ran unchanged from before the write to after the read
   +        first = write_setup - STREAM_MARGIN;
   +        last = apb_done_edge + STREAM_MARGIN;
   +        wait_cycles(STREAM_MARGIN + 2);
   +        sum = 0;
   +        for (longint e = first; e <= last; e++) begin
   +            if (!stream_steps.exists(e)) begin
   +                fail($sformatf("%s: the stream had not started at edge %0d", name, e));
   +                break;
   +            end
   +            if (e < first + period) begin
   +                sum += stream_steps[e];
   +            end else if (stream_steps[e] != stream_steps[e - period]) begin
   +                fail($sformatf("%s: the increments changed at edge %0d, near the write or the read", name, e));
   +                break;
   +            end
   +        end
   +        if (sum == 0) begin
   +            fail($sformatf("%s: no increment near the write", name));
   +        end
   +    endtask
   +
   +    // The writes fall on more phases of the period than it has cycles
   +    // without an increment, so at least one meets an increment
   +    task automatic stream_attempts(int counter, int period);
   +        logic [31:0] covered;
   +        int          idle;
   +        longint      write_setup;
   +        wait_cycles(STREAM_MARGIN + period);
   +        idle = 0;
   +        for (int k = 1; k <= period; k++) begin
   +            if (stream_steps.exists(edge_count - k) && stream_steps[edge_count - k] == 0) begin
   +                idle++;
   +            end
   +        end
   +        covered = 32'd0;
   +        for (int attempt = 0; attempt < period && $countones(covered) <= idle; attempt++) begin
   +            stream_pair(counter, period, ((64'd1 << period) - 1) & ~covered, write_setup);
   +            covered[int'(write_setup % period)] = 1'b1;
   +        end
   +        $display("collision %s: writes on %0d of the %0d phases of the period, which has %0d without an increment",
   +                 counter_names[counter], $countones(covered), period, idle);
   +        if ($countones(covered) <= idle) begin
   +            fail($sformatf("%s: the writes missed the increments", counter_names[counter]));
   +        end
   +    endtask
   +
   +    task automatic stream_start(int counter);
   +        stream_steps.delete();
   +        stream_counter = counter;
   +    endtask
   +
   +    // The streamed counter holds the increments from the core's own access
   +    // cycle on, which the model does not know, so it is cleared unchecked
   +    task automatic stream_finish(int counter);
   +        stream_counter = -1;
   +        model_write_edge = -1;
   +        model_read_edge = -1;
   +        settle();
   +        reg_check(STATUS, $sformatf("STATUS after the %s stream", counter_names[counter]));
   +        for (int k = 0; k < 5; k++) begin
   +            if (k != counter) begin
   +                reg_check(MISSING_CNT + 12'(4 * k), $sformatf("%s after the %s stream", counter_names[k],
   +                                                               counter_names[counter]));
   +            end
   +        end
   +        clear_counters();
   +        check_registers();
   +    endtask
   +
   +    function automatic slot_t zero_tone(int g, int t);
   +        slot_t slot;
   +        slot.valid = 1'b1;
   +        slot.index = 14'(g * 32 + t);
   +        slot.ports = '0;
   +        slot.d = qam();
   +        return slot;
   +    endfunction
   +
   +    // Decisions with no tones are dropped, one at every edge
   +    task automatic collide_dropped();
   +        stream_start(1);
   +        for (int k = 0; k < 400; k++) begin
   +            dec_sched.push_back('{edge_count + 4 + k, 14'(k), 24'd0});
   +        end
   +        last_due = edge_count + 403;
   +        while (model.count[1] < 16) @(posedge clk);
   +        stream_attempts(1, 1);
   +        stream_finish(1);
   +    endtask
   +
   +    // Tones whose decisions are all lost time out one at every edge
   +    task automatic collide_missing();
   +        stream_start(0);
   +        lose_run(out_count, 15 * 32);
   +        push_groups(0, 14, 0, 0);
   +        while (model.count[0] < 16) @(posedge clk);
   +        stream_attempts(0, 1);
   +        stream_finish(0);
   +    endtask
   +
   +    // One-tone symbols with adaptation on lead to symbol 3, where a new group
   +    // at every edge reads weights of tag 0, all stale
   +    task automatic collide_stale();
   +        int lead;
   +        set_ctrl(1, 0, 0);
   +        lead = (2 - model.sym) & 3;
   +        if (lead < 2) begin
   +            lead += 4;
   +        end
   +        stream_start(3);
   +        lose_run(out_count, lead + 512);
   +        for (int k = 0; k < lead; k++) begin
   +            stim_q.push_back(make_tone(0, 0));
   +        end
   +        for (int g = 0; g < 512; g++) begin
   +            stim_q.push_back(make_tone(g, 0));
   +        end
   +        while (model.count[3] < 16) @(posedge clk);
   +        expect_equal("STALE_CNT stream: symbol count", model.sym, 3);
   +        stream_attempts(3, 1);
   +        stream_finish(3);
   +    endtask
   +
   +    // Single-tone runs of zero ports close a matched group at every edge, and
   +    // the merge takes one sum in eight. The other seven come too soon. With
   +    // one lane the taken groups have the other parity than the symbol, so
   +    // none is queued and the queue cannot fill.
   +    task automatic collide_overrun();
   +        int parity;
   +        lat_min = 40;
   +        lat_max = 40;
   +        parity = model.sym & 1;
   +        stream_start(4);
   +        for (int g = parity; g < 512; g++) begin
   +            stim_q.push_back(zero_tone(g, 31));
   +        end
   +        while (model.count[4] < 16) @(posedge clk);
   +        stream_attempts(4, 8);
   +        stream_finish(4);
   +    endtask
   +
   +    // Eight-tone runs of zero ports give a sum at every eighth edge, all
   +    // merged, and with one lane every second one is solved. Zero covariance
   +    // and no diagonal load make each solve skip. One skip in sixteen edges
   +    // leaves the lane up to sixteen cycles for each.
   +    task automatic collide_pivot();
   +        lat_min = 40;
   +        lat_max = 40;
   +        stream_start(2);
   +        for (int g = 0; g < 512; g++) begin
   +            for (int t = 24; t < 32; t++) begin
   +                stim_q.push_back(zero_tone(g, t));
   +            end
   +        end
   +        while (model.count[2] < 4) @(posedge clk);
   +        stream_attempts(2, 16);
   +        stream_finish(2);
   +    endtask
   +
   +    // A core reset first, so that the memories hold zeros and weights of
   +    // tag 0
   +    task automatic counter_collisions();
   +        assert_core_reset();
   +        wait_cycles(6);
   +        release_core_reset();
   +        wait_live();
   +        wait_cycles(20);
   +        collide_dropped();
   +        collide_missing();
   +        collide_stale();
   +        collide_overrun();
   +        collide_pivot();
   +    endtask
   +
        task automatic run_counters();
            power_up();
            lat_min = 40;
   @@ -1998,6 +2283,7 @@ module rodeo_rfc_tb;
            stale_after_pause();
            overrun_burst();
            ctrl_inside_every_symbol();
   +        counter_collisions();
        endtask

        // ========================================================================
