.. ============================================================================
.. release_1_0.rst : run R14, the release run of version 1.0
.. ============================================================================

===================================
R14: release 1.0 from a clean clone
===================================

1 Run
=====

R14 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
57006fd, with an empty build folder and an empty home folder, and with the
locked limits beside the clone, so that the lock was compared. It
synthesized the RTL, ran the flow to GDS, the ECO and the views, then the
whole sign-off run on the hand-off folder with the release bars, and the
project's nine own checks. The release bars compare every recorded figure
with ``runs/signoff.csv`` (from R13) within 2%, and let no item stand on the
pending list. The run took 50 minutes, 41 of them in sign-off.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 483 s
   PASS  clocks       16 of 16 items passed, 1806 s
   PASS  bench        14 of 14 items passed, 1874 s
   PASS  drc          3 of 3 items passed, 2349 s
   PASS  ir           2 of 2 items passed, 2444 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rodeo_rfc: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   === handoff: PASS (2 s)
   === equivalence-routed: PASS (39 s)
   10 passed, 0 failed

2 Views
=======

The hand-off check printed the views below with the verdict. They are the
views of release 1.0. The views rebuilt at the same commit in the
development checkout are the same, byte for byte.

======================  ================================================================
View                    SHA-256
======================  ================================================================
``rodeo_rfc.gds``       3a1929acc012a072dfacad5f5767add94dd6f5b506c28751ea329271925ba8c7
``rodeo_rfc.def``       ee68ba7346d1e2a431fad0e850529d876eba90faebfaf0c5ce91dc105ad837b6
``rodeo_rfc.lef``       cc84bdfc6d7f194a6311854e3a3d0059065258604473277a59e9b222340cfd77
``rodeo_rfc_slow.lib``  d1ee270e0d9348f0631556981868851b439472a306907692c9d4eb344576dd52
``rodeo_rfc_fast.lib``  3200de8fcdcc0f98817fab6ae05cfc6be640737241483b3be52ea1c7d7531128
``rodeo_rfc.v``         feb1576d59fdddc0ede1190c0a9776402694f0c326c983baa9b322e0efe4bef1
``rodeo_rfc.spef``      83a84d08c6989bade6f6487433d2b6227ccb303b8e5ba4d7a205849ff5a8a6ad
``func.sdc``            f5289aa245cd8e743d0a49e61fcd753ca61ce680347e0f7e8e59b9d69a2572d0
``shift.sdc``           ee16fbfbf9e84f269bd7d185007d7b2e9bf8d8487060e5a91619ae6c05c0fb05
======================  ================================================================

Against R13, the DEF, LEF, netlist, SPEF and both SDCs are unchanged. The
GDS differs only in its dates, which the views stage now clears, and both
timing models are those written on the extracted wires (R13's record,
section 4).

3 Figures
=========

The figures of R14 are compared with those of R13, which the README gave
before the release, below.

====================================  ==================  ==================
Figure                                R13 (README)        R14
====================================  ==================  ==================
Verdict                               28 passed           29 passed, record
                                                          compared
Setup at SS, hold at FF               +32.0, +8.7 ps      +32.0, +8.7 ps
Port skew at SS, FF                   10.5, 11.5 ps       10.5, 11.5 ps
Clock slew at TT                      25.1 ps             25.1 ps
Static drop, VDD and VSS              0.99%, 0.75%        0.99%, 0.75%
Power at SS, macros                   54.2, 37.7 mW       54.2, 37.7 mW
Synthesized and placed cells          50,768, 62,132      50,768, 62,132
Die area (goal at most 50,067 um2)    50,066.6            50,066.6
Coverage, lines and branches          99.0%, 97.4%        99.0%, 97.4%
Mutants, all and control              96.7%, 90.0%        96.7%, 90.0%
Bench cycles, tone rate               93,980, 100         93,980, 100
Accumulator loop (own check)          +106.1 ps           +106.1 ps
Port registers from mean, SS and FF   13.3, 12.3 ps       13.3, 12.3 ps
Utilization of the L, SLVT share      54.1%, 8.8%         54.1%, 8.8%
Own checks passed                     9                   9
====================================  ==================  ==================

Every figure of the report equals R13's but the RTL simulation time (8.0
against 8.4 s), so nothing differs from the README. The synthesized netlist
has the same checksum as in R13, and the release run's picture of the
layout (``make picture``) equals the README's byte for byte.

4 Not applicable, notes and what was not run
============================================

Sign-off found nothing to judge in the following checks.

=========  ==================================================================
Check      Reason
=========  ==================================================================
frozen     The configuration freezes nothing, since the release is no ECO of
           an earlier frozen design.
antenna    The kit has no antenna rules.
rebuilt    No committed view is listed. The views are built, not committed.
levels     The block has no hardened block inside it.
faults     No fault special to this project is listed.
=========  ==================================================================

The checks passed with the notes below, each a limit of what was checked.

- Paths and power through the SRAM macros rest on their typical views, so
  timing through them, macro power and static drop are estimates. The
  constraints derate the macros by 10%.
- The RTL comparison rests on 20,000 random cycles for 1,098 of its 33,767
  compare points. ``make equivalence-routed`` proved the hand-off netlist
  equal to the RTL in the same run.
- Equivalence and the RTL comparison hold ``scan_en`` and ``scan_mode`` at
  0 and leave the scan outputs out. ``make scan-shift`` shifts through
  every chain of the hand-off netlist.
- The crossings check judges structure only and does not search the shift
  mode.
- DRC ran the deck on 103 of the die's 513 windows and leaves 125,933
  markers in 14 rules that stock blocks break too. LVS traces the GDS's
  metal to the cells' pins, since the kit has no LVS deck, and takes the
  macros as their LEF pins.
- Neither the libraries nor the specification limit fanout.
- One set of RC rules serves the slow and the fast corner.
- Power is from a simulation without cell delays, so glitch power is left
  out, and static drop assumes ideal supplies at the bump feed points.

Not run for the release: the bump-offset sweep of static drop (run on
R07's layout, integration notes, section 6), the DRC windows of seeds 1 to
4 (run on R08's layout) and the mutant draws of seeds 1 and 2 (run on
R11's design). The layout and the testbench have not changed since.

One fault of a handed-over file was found after the run. The comment above
the core interfaces in ``shift.sdc`` says that the tester drives and samples
every port at 30% of the shift period, but the output delays ask for every
output to be valid 3 ns before the next edge, as the integration notes
state. The file is handed over as signed off, so the comment stays until
the next release.

The landing checks (``.ci/run`` with an empty home folder) then passed in a
clean clone of commit 97af5f5 beside the locked limits, with the lock
compared: 7 passed and 0 failed, in 19 minutes.
