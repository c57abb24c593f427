.. ============================================================================
.. release_1_4.rst : runs R25 and R26, five RTL faults and a new layout
.. ============================================================================

========================================================
R25 and R26: release 1.4, five RTL faults, a new layout
========================================================

1 Faults
========

Release 1.3 broke five rules of the documents. Each was mended at its
cause in the RTL, with a test that fails on release 1.3's RTL (commit
43a808d) and passes on commit aef58c9. The reference model had faults 4
and 5 too and was mended with the RTL.

=====  ===============================  =========================================  ==============================
Fault  Rule broken                      Cause and mend                             Test: release 1.3, now
=====  ===============================  =========================================  ==============================
1      No port of a domain in reset     The bridge's transfer decision was not     ``reset_apb``: CTRL read
       accepts a transfer (integration  qualified by its reset. Every term taken   0x5A5A_0071, ID read ended in
       notes, section 3)                from the pins is now held off in reset.    access cycle 5 or 6, 28
                                                                                   errors; now pass
2      A read returns the value or an   The core reset set the error flag,         ``make bridge-hold``: 308
       error, never a mix (interface,   reloaded the answer words and cleared the  answer-word changes in 310
       section 2)                       toggle while the words crossed. The reset  reset windows; now 0, and no
                                        now leaves them alone, and a cut transfer  mixed outcome
                                        ends through the ready level.
3      A waiting weight write reaches   ``write_group`` took a skipped solve's     ``lane_writes`` with two and
       its own group (interface,        group while the lane's earlier write       three lanes (``make
       section 4)                       waited. It now holds while a write waits.  bench-lanes``): group 8 held
                                                                                   group 4's word, group 22
                                                                                   group 16's; now pass
4      Every merge and solve uses its   A table of four settings indexed by the    ``counters``: groups 400 to
       own symbol's setting             symbol count. The setting now travels      341 solved with later
       (specification, section 6)       with the data, through the delay-line      settings, groups 480 to 421
                                        word and the sum to the merge, which       merged with ADAPT_EN 0, one
                                        writes ``LOAD`` into the covariance word.  overrun; now pass
5      Up to seven lost decisions cost  The matcher judged after and before by     ``errors``: MISSING_CNT 33
       only their own entries           the index difference. It now matches the   and DROPPED_CNT 32 after one
       (specification, section 5.1)     head decision against the oldest eight     loss before a jump; now 1
                                        eligible entries in delay-line order.      and 0
=====  ===============================  =========================================  ==============================

The bench gained the ``lane_writes`` run (eleven runs, about 7 s together
in Verilator), and two checks of the project run beside sign-off's bench,
which may neither set a parameter nor reach inside the design: ``make
bench-lanes`` runs the bench on copies of the RTL with two and three lanes,
and ``make bridge-hold`` watches the bridge's answer words with core resets
swept across the window from each acknowledge to the edge that takes it.

The new matching rule changes two outcomes outside its promise, which the
model and the ``apb`` and ``errors`` runs now expect. An extra decision
whose index lies more than seven entries ahead is dropped, where the old
rule retired every entry up to its index as missing (``apb``: 2 missing and
1 dropped, against 10 and 9). After more than seven consecutive losses in
an unbroken run the later decisions match no entry of the window and are
dropped until idle cycles come, where the old rule caught up after a few
drops (``errors``: 191 missing and 156 dropped, against 92 and 57). Section
5.1 of the specification states the limit.

2 Layout
========

The mends add 342 flops to the delay line's window and 308 to the
setting's carriage, and change the delay-line and covariance words, which
no change of metal on release 1.3's 668 free spares can carry. The block was
therefore laid out again from rtl/ with the flow and floorplan of release
1.2, and sign-off judges that layout against its own synthesis, with no
frozen base. The metal-only fix stage (``base/``, ``eco/``,
``flow/eco_metal.tcl``, the patch scripts and their cases) stays in the
tree, outside the build and CI, and runs with the Makefile of commit
43a808d.

Run P1, the synthesis and floorplan of the mended RTL before it was
committed, gave 52,245 cells, 11,350 registers and an area of 19,541.8 um2
(release 1.3's RTL: 50,225, 10,760 and 19,263.1), and a utilization of
the L of 54.9% at the floorplan, inside the specification's 54% +-1 on the
frozen outline. Run F2, sign-off's function checks alone on the same
sources, was stopped after its design check passed, since R25 ran them
all.

3 Run R25
=========

R25 is ``make signoff`` at commit c105daa in the project's build folder.
``make views`` had built the layout, its ECO and the ten views from the
same sources and flow files in 3.7 minutes just before (commit aef58c9,
whose later commits change documents only), and ``make signoff`` found
their inputs unchanged. Sign-off with ``--record`` and the 13 own checks
took 94 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 249 s
   PASS  lvs          7 of 7 items passed, 278 s
   PASS  clocks       16 of 16 items passed, 840 s
   PASS  equiv        6 of 6 items passed, 1429 s
   PASS  rtl          7 of 7 items passed, 1786 s
   PASS  bench        15 of 15 items passed, 1916 s
   PASS  coverage     3 of 3 items passed, 2153 s
   PASS  drc          3 of 3 items passed, 2348 s
   PASS  ir           2 of 2 items passed, 2422 s
   PASS  mutants      2 of 2 items passed, 2540 s
   PASS  faults       1 of 1 items passed, 2590 s
   PASS  gatesim      22 of 22 items passed, 2975 s
   SIGNOFF PASS rodeo_rfc: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, record
   utilization of the L at the floorplan: 54.9% (target 54.0%), 11350 scan flops
   PASS slvt_share: 2.2% (limit 25%)
   spare groups: 51 complete of 51, 765 cells, 1.32% of 58075 placed cells
   chain lengths: 751 751 752 751 751 752 751 751 752 751 751 752 751 751 752 182
   accumulator loop at 7_eco: worst setup slack 91.5 ps over 216 registers
   PASS bridge_hold
   PASS bench_lanes
   13 passed, 0 failed

The worst setup path at SS runs in the lane's multiplier
(``operand_ya[3]`` to ``product_a_low[23]``), as in the earlier layouts,
and the delay line's new window meets its step loop with margin. The
figures against release 1.3 are listed below.

======================================  ===================  ===================
Figure                                  R24, release 1.3     R25, release 1.4
======================================  ===================  ===================
Synthesized cells, registers            50,795, 10,760       52,235, 11,350
Placed cells, spares among them         56,145, 750          58,075, 765
Cell area (sign-off)                    9,164 um2            9,553 um2
Utilization of the L, floorplan         54.1%                54.9%
Setup at SS, hold at FF                 +33.1 ps, +9.2 ps    +32.3 ps, +9.2 ps
Accumulator loop at SS                  +76.2 ps             +91.5 ps
Port-register skew, SS and FF           10.9 ps, 10.2 ps     11.0 ps, 10.1 ps
Port registers from the mean, SS, FF    13.5 ps, 8.4 ps      15.9 ps, 8.1 ps
Clock slew at TT                        23.0 ps              25.1 ps
Static drop, VDD and VSS                1.01%, 0.75%         1.16%, 0.75%
Power at SS                             54.02 mW             55.24 mW
Wire                                    479,678 um           492,751 um
SLVT share                              4.0%                 2.2%
Coverage, lines and branches            99.0%, 97.4%         99.1%, 97.5%
Mutants caught, all and control         96.7%, 90.0%         96.7%, 95.0%
======================================  ===================  ===================

The global route left 3 tracks over the adjusted capacity on 3 gcell edges
of M6, each with free tracks, and detailed routing ended with no marker.
The worst drop on VDD rose by 0.15 points, at a repair buffer beside the
delay line's register files (84.97, 164.97 um).

4 Testbench build
=================

Sign-off builds the bench in Verilator once for the bench, coverage and
mutant checks and twice in its faults check. With every run task called
from one initial block, Verilator inlined all of them into one coroutine of
224,000 lines of C++, which took about 20 minutes to compile at -O1 (12.2
MB of C++ at release 1.3, 15.2 MB with the new tests), and R25's faults
check took 2,590 s. Commit 04dfc94 gives each run an initial block of its
own, which waits for the test to start. The largest routine is then 55,000
lines and the build takes 1.5 minutes with four jobs. Every run gives the
same edge count, counters and verdict as before, in both simulators.

5 Release run, R26
==================

R26 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
c706867, the commit that adds R25's record and this record's sections up
to 4, with an empty build folder and home folder and the locked limits
beside the clone. It took 37 minutes, of which sign-off took 1,774 s, with
the drop sweep D2 running beside it. The ten views equal R25's byte for
byte (the checksums of the integration notes, section 1), and sign-off
compared the lock and R25's record and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  bench        15 of 15 items passed, 289 s
   PASS  coverage     3 of 3 items passed, 353 s
   PASS  slack        36 of 36 items passed, 377 s
   PASS  lvs          7 of 7 items passed, 463 s
   PASS  clocks       16 of 16 items passed, 1243 s
   PASS  gatesim      22 of 22 items passed, 1259 s
   PASS  ir           2 of 2 items passed, 1560 s
   PASS  rtl          7 of 7 items passed, 1574 s
   PASS  drc          3 of 3 items passed, 1585 s
   PASS  mutants      2 of 2 items passed, 1628 s
   PASS  faults       1 of 1 items passed, 138 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rodeo_rfc: 30 passed; not applicable: frozen, antenna,
     rebuilt, levels
   13 passed, 0 failed

Every figure equals R25's: setup +32.3 ps at SS, hold +9.2 ps at FF, port
skew 11.0 and 10.1 ps, port registers 15.9 and 8.1 ps from their mean,
slew 25.1 ps, accumulator loop +91.5 ps, drop 1.16% of VDD and 0.75% of
VSS, power 55.24 mW, coverage 99.1% and 97.5%, mutants 96.7% and 95.0%.
The faults check took 138 s against R25's 2,590 s, since the bench now
builds in minutes (section 4).

6 Drop sweep, D2
================

D2 is ``make ir-sweep`` on the project's build folder, whose views equal
R26's, run beside R26 from the release commit's sources. It ran
sign-off's IR check alone at the 20 bump offsets of the integration notes,
four at a time, in 78 minutes:

.. code-block:: text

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

   worst: (12.5, 25) with 2.27% of VDD and 2.10% of VSS, over 20 offsets

Against release 1.3 (run D1) the worst drop rose by 0.02 points on both
rails, and the rows at x = 0 and 37.5 rose by up to 0.5 points of VDD.
Every offset stays under the specification's 2.5%.

7 Not done and known weaknesses
===============================

- ``.ci/run`` passed in a clean clone of commit eb999c2, which differs
  from c706867 in documents only, with an empty build folder and home: 10
  checks in 12 minutes, the planted-fault check among them, and again in
  a clean clone of commit f983294, whose bridge check names the bridge's
  instance directly: 10 checks in 8 minutes, and in a clean clone of
  commit 1831f11, which differs from f983294 in documents only: 10 checks
  in 6 minutes, 56,266 placed cells (runs C1 to C3). The bridge check was
  not repeated inside a whole sign-off run after f983294's change.
- The drop sweep samples the bump offsets every 12.5 um, and every 6.25 um
  in x where the drop peaks; the drop between samples was not computed.
- ``make bridge-hold`` checks that the answer words hold across the
  crossing window in two-state simulation; it cannot show metastability
  itself. The request words into the core are held by construction and
  were checked at a slowed core clock only, in a scratch run that is not
  committed.
- The fault 1 test covers an APB reset of four ``pclk`` edges (r = n + 4)
  only. The fault 3 test sees the waiting write only through the weights
  and the model, since the bench cannot look inside the design.
- The report's figure 0x0B00_0800 for group 400 (fault 4) rests on channel
  vectors and port samples that the report does not give, so the test
  checks every group against the model instead.
- Sign-off's bench runs one lane only; two and three lanes are the
  project's own check, on copies of the RTL.
