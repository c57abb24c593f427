.. ============================================================================
.. r08_repeat.rst : runs R08 to R12, the signed-off layout repeated
.. ============================================================================

=======================================
R08 to R12: the signed-off design again
=======================================

R08 and R11 rebuilt the signed-off design from an empty build folder, and
R09, R10 and R12 repeated sign-off on its layout after changes of the
testbench and the checks.

R08 repeats R07 with the flow scripts of commit 3c26d37, which changed how
they are written and nothing they do: one procedure now picks the late port
registers for both the clock-tree script and the ECO, and the ECO extracts
its wires through the procedure the project's own checks already used. The
run also checks that the repository rebuilds its results on a machine that
holds none of them.

It was made by ``make signoff`` in the development checkout at commit
0b75272, with an empty build folder on a newly installed machine. It
synthesized the RTL, ran the flow to GDS, the ECO and the views, the whole
sign-off run with the lock compared, and the project's own checks, in 42
minutes.

Same layout as before the change
================================

Commit f2418a0, the last before the change, was built with ``make views``
in a clean clone beside it, on the same machine. The two builds gave
byte-identical ECO DEFs (apart from their date lines), netlists, hand-off
LEFs and Liberty views; their GDS files differ only in the timestamps of
their library and structure records.

Whole sign-off run
==================

Excerpt of the run (``build/rodeo_rfc/signoff``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 467 s
   PASS  clocks       16 of 16 items passed, 1448 s
   PASS  drc          3 of 3 items passed, 1906 s
   PASS  rtl          7 of 7 items passed, 2016 s
   PASS  ir           2 of 2 items passed, 2084 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rodeo_rfc: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

The 15 figures that ``--record`` wrote to ``runs/signoff.csv`` are R07's to
the last digit, so that file did not change. The other readings of the
report equal R07's as well: setup +32.0 ps at SS, hold +8.7 ps at FF and
+15.2 ps at TT, clock slew 25.1 ps at TT, port skew 10.5 ps at SS and
11.5 ps at FF (limit 44.45), static drop 0.99% of VDD and 0.75% of VSS, and
54.2 mW at SS with 37.7 mW in the macros.

The run's checks ended with 8 passed and 0 failed, sign-off and seven own
checks: floorplan (54.1% of the L, 16 chains), SLVT share 8.8%, accumulator loop
+106.1 ps over 216 registers, port registers 13.3 ps (SS) and 12.3 ps (FF)
from their mean, scan shift through all 16 chains, four-state after reset,
and the hand-off abstract inside the L (1,160 shapes).

Sign-off's notes are those of R07: macro timing and power are estimates,
since the macros have typical views only; 1,098 of 33,767 compare points of
the RTL-to-netlist comparison rest on 20,000 random cycles; the DRC deck ran
on 103 of the die's 513 windows.

Other DRC windows
=================

Sign-off's DRC deck runs on a fifth of the die's windows, drawn by seed. To
see more of the layout, the DRC check alone was run on R08's layout with
seeds 1 to 4 (``signoff run signoff/rodeo_rfc.toml --only drc --seed N``),
each in its own folder:

.. code-block:: text

   seed 1  PASS  drc  3 of 3 items passed, 2483 s
   seed 2  PASS  drc  3 of 3 items passed, 2497 s
   seed 3  PASS  drc  3 of 3 items passed, 2452 s
   seed 4  PASS  drc  3 of 3 items passed, 2488 s

Each ran on 103 windows and found no marker outside the rules that stock
blocks also break. The draws can overlap, and how many distinct windows the
five runs covered together was not counted.

Runs R09 and R10
================

Two more whole runs of ``make signoff`` followed on the same layout, in the
development checkout with the lock compared. Neither changed the RTL or the
flow scripts. The ECO stage was redone in each, as ``make signoff`` then did
on every call, and gave the same database.

- R09, commit 674baca: ``make equivalence-routed`` joined the own checks.
  It proves the netlist of the ECO's database, clock trees and hold buffers
  included, equal to the RTL with scan held off, in under a minute. Fed an
  RTL copy with one changed condition, it ended with no proof (exit 2),
  which fails. The testbench gained the four tests that catch survivors of
  a second mutant draw (seed 1; specification, section 13).
- R10, commit 899eef6: the testbench draws its random values in a fixed
  order, so both simulators give the same stimulus, and checks that a
  staging read ends in the first access cycle while an abandoned request is
  still open (interface, section 2).

.. code-block:: text

   R09  SIGNOFF PASS rodeo_rfc: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record
        9 passed, 0 failed
   R10  SIGNOFF PASS rodeo_rfc: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record
        9 passed, 0 failed

Both wrote the same 15 figures to ``runs/signoff.csv`` as R07 and R08, and
R10's ECO DEF and netlist are byte-identical to those built from f2418a0.
R10's coverage reads 99.0% of lines and 97.2% of branches, and its mutant
check 96.7% of all mutants and 90.0% of control mutants caught.
Sign-off's rtl check with seed 1 (64 other random runs) passed on R08's
layout. Its mutant check with seed 1, run on the testbench of commit
899eef6, left only the three survivors that section 13 of the
specification explains (5, 18 and 25 of that draw).

Stages redone by content
========================

Commit 100a7be gave the ECO and the views content stamps, as synthesis and
the layout had, so ``make signoff`` no longer repeats them on an unchanged
layout. ``make views`` in a clean clone of that commit built every result
with the same ECO DEF, netlist and hand-off LEF as R08 to R10; a second
``make views`` then took 3 s and redid nothing. A change to a views script
redid the views alone.

Run R11 on another new machine
==============================

R11 is ``make signoff`` at commit 819f4c3 in the development checkout, with
an empty build folder on another newly installed machine. It rebuilt every
result from the sources, ran the whole sign-off run with the lock compared
and the project's eight own checks, in 49 minutes (40 of them in sign-off).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 438 s
   PASS  clocks       16 of 16 items passed, 1855 s
   PASS  drc          3 of 3 items passed, 1976 s
   PASS  ir           2 of 2 items passed, 2372 s
   SIGNOFF PASS rodeo_rfc: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   9 passed, 0 failed

Its 15 recorded figures left ``runs/signoff.csv`` unchanged, and the other
readings equal R07's: setup +32.0 ps at SS, hold +8.7 ps at FF, clock slew
25.1 ps, port skew 11.5 ps at FF, static drop 0.99% of VDD, 54.2 mW at SS,
coverage 99.0% of lines and 97.2% of branches, and 96.7% of all mutants
and 90.0% of control mutants caught. The own checks read 54.1% of the L,
8.8% SLVT, +106.1 ps on the accumulator loop, and port registers 13.3 ps
(SS) and 12.3 ps (FF) from their mean.

Run R12 after the testbench changes
===================================

A third mutant draw (``--only mutants --seed 2``) on R11's design left four
survivors. Tests were added for two of them, the slicer model got a
random generator of its own, and a fifth survivor that this uncovered got
a test too (specification, section 13). With the testbench of commit
d6b213f, the three draws leave only the survivors that section 13 explains:

.. code-block:: text

   default  PASS  mutants  96.7% all, 90.0% control   survivors 23, 96, 100
   seed 1   PASS  mutants  90.0% all, 100% control    survivors 5, 18, 25
   seed 2   PASS  mutants  100% all, 90.0% control    survivors 90, 102

R12 is ``make signoff`` at commit e776bee in the development checkout. The
RTL and the flow did not change, so synthesis, the layout, the ECO and the
views were not redone, and the whole run took 45 minutes, 41 of them in
sign-off.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 1697 s
   PASS  coverage     3 of 3 items passed, 1824 s
   PASS  mutants      2 of 2 items passed, 2266 s
   SIGNOFF PASS rodeo_rfc: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   9 passed, 0 failed

Every layout figure equals R11's. Of the recorded figures only
``bench_cycles`` moved, from 93,983 to 93,980, because the slicer's
decision latencies now come from another generator. Coverage reads 99.0%
of lines and 97.4% of branches. The ten testbench runs print the same edge
counts and counters in both simulators.

The landing checks (``.ci/run`` with an empty home folder) passed in a clean
clone of e776bee, 6 passed and 0 failed, in 20 minutes.

Commit 19c4a36 then moved one testbench task to its place beside the
overrun test, with no change to what it does. Sign-off's bench and
coverage checks (``--only bench,coverage``) passed on it with the same
``bench_cycles`` (93,980) and coverage, and both simulators printed the
same edge counts as in R12. The decision-loss row left the pending list,
since no check fails on it; the README keeps it as an open limit.
The landing checks passed again in a clean clone of 1542417, 6 passed and
0 failed.
