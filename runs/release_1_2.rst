.. ============================================================================
.. release_1_2.rst : run R21, the release run of version 1.2
.. ============================================================================

===================================
R21: release 1.2 from a clean clone
===================================

1 Run
=====

R21 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
a95d166 (tag ``v1.2``), with an empty build folder and an empty home
folder, and with the locked limits beside the clone, so that the lock was
compared. It synthesized the RTL, ran the flow to GDS with the spare
groups, the ECO and the views, then the whole sign-off run on the hand-off
folder with the release bars, and the project's 11 own checks. The release
bars compare every recorded figure with ``runs/signoff.csv`` (from R20)
within 2%, and let no item stand on the pending list. The run took 54
minutes, of which sign-off took 46, on a machine shared with the drop
sweep of section 5 and trial E1's negative equivalence check.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 332 s
   PASS  lvs          7 of 7 items passed, 344 s
   PASS  equiv        6 of 6 items passed, 661 s
   PASS  routing      6 of 6 items passed, 1330 s
   PASS  clocks       16 of 16 items passed, 1517 s
   PASS  drc          3 of 3 items passed, 1824 s
   PASS  ir           2 of 2 items passed, 2771 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rodeo_rfc: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   PASS slvt_share: 4.0% (limit 25%)
   spare groups: 50 complete of 50, 750 cells, 1.34% of 56145 placed cells
   registers: 10760, farthest from a complete group 18.8 um
   chain lengths: 711 712 712 712 712 712 712 711 712 712 712 712 712 712 712 182
   accumulator loop at 7_eco: worst setup slack 76.2 ps over 216 registers
   slow: 237 port registers, insertion 265.6 ps mean, 13.6 ps from the mean
   fast: 237 port registers, insertion 162.5 ps mean, 8.4 ps from the mean
   === scan-shift: PASS (15 s)
   === four-state: PASS (21 s)
   === equivalence-routed: PASS (46 s)
   11 passed, 0 failed

2 Views
=======

The hand-off check printed the views below with the verdict. They are the
views of release 1.2, and equal those of R20 byte for byte.

======================  ================================================================
View                    SHA-256
======================  ================================================================
``rodeo_rfc.gds``       4553649891740ba2c811e703310d23b3d6701b2f433d5732379076633266020e
``rodeo_rfc.def``       385212fdb2f8987373507a154836c3316f3d69503d05ecfffedee9c2a07c78c7
``rodeo_rfc.lef``       cc84bdfc6d7f194a6311854e3a3d0059065258604473277a59e9b222340cfd77
``rodeo_rfc_slow.lib``  e98d8b9529640877d601c6e8a1d9098b5fe502cbf1e025670922b4e7bea97edb
``rodeo_rfc_fast.lib``  e6ada9f62d924e0e086cb3502ed131f80a6702f29a4c6c92bed248178de55cf9
``rodeo_rfc.v``         8076e04f5f10b067938fc840d571bcfa5b4e305cbb013a55c190be33a1a98f0b
``rodeo_rfc.spef``      e28d42e179189decb43a71bb17e79c176383f7916497968539e596b76a447df9
``func.sdc``            f5289aa245cd8e743d0a49e61fcd753ca61ce680347e0f7e8e59b9d69a2572d0
``shift.sdc``           dc890f02f22fcf8a91d17eae89e191ba8339099d9298b50d3de49b099a1456d4
``rodeo_rfc_scan.def``  5b20a77efcda8ad0b95bf8507830b3e18cae9b292cacb98c5ab9f2bc5874db58
======================  ================================================================

Against release 1.1 (R17), the layout, the timing models, the netlist and
the parasitics are new, the abstract, ``func.sdc`` and ``shift.sdc`` are
unchanged, and the scan chain view is new.

3 Figures
=========

The figures of R21 are compared below with those of R20, which the README
gave before the release, and of R17, release 1.1.

===================================  =====================  =====================  =====================
Figure                               R17, release 1.1       R20 (README)           R21
===================================  =====================  =====================  =====================
Verdict                              29 passed, record      28 passed              29 passed, record
Placed cells, spares among them      55,660, 0              56,145, 750            56,145, 750
Hold buffers (cell breakdown)        2,059                  1,548                  1,548
Setup at SS, hold at FF              +38.8, +7.9 ps         +32.9, +9.2 ps         +32.9, +9.2 ps
Port skew at SS, FF                  14.5, 12.0 ps          10.7, 10.0 ps          10.7, 10.0 ps
Clock slew at TT                     24.0 ps                23.0 ps                23.0 ps
Static drop, VDD and VSS             0.98%, 0.75%           1.01%, 0.75%           1.01%, 0.75%
Power at SS, macros, cells           54.0, 37.7, 16.3 mW    54.0, 37.7, 16.3 mW    54.0, 37.7, 16.3 mW
Leakage at SS                        2.27 mW                2.16 mW                2.16 mW
Cell area, wire length               9,052 um2, 475,421 um  9,164 um2, 478,199 um  9,164 um2, 478,199 um
Router markers, DRC stock markers    200, 125,814           0, 126,635             0, 126,635
Die area (goal at most 50,067 um2)   50,066.6               50,066.6               50,066.6
Coverage, lines and branches         99.0%, 97.4%           not read               99.0%, 97.4%
Mutants, all and control             96.7%, 90.0%           not read               96.7%, 90.0%
Bench cycles, tone rate              93,980, 100            93,980, 100            93,980, 100
Accumulator loop (own check)         +103.2 ps              +76.2 ps               +76.2 ps
Port registers from mean, SS and FF  14.5, 13.1 ps          13.6, 8.4 ps           13.6, 8.4 ps
Utilization of the L, SLVT share     54.1%, 7.7%            54.1%, 4.0%            54.1%, 4.0%
Own checks passed                    9                      11                     11
===================================  =====================  =====================  =====================

The R20 column gives what the README of the candidate commit stated. Its
coverage and mutant figures were not carried from R20's run into the
documents, which gave R17's for the same RTL and testbench; R21 reads the
same. The release bars found every recorded figure within 2% of R20's
record. The release run's picture of the layout (``make picture``), its
cell breakdown, its floorplan tables, its interface timing tables and its
spare table equal those of the documents, which were made from a rebuild
of the same commit's layout. The own checks are the hand-off check (views,
checksums and the scan chain view traced again), the floorplan (54.1% of
the L at the floorplan, 16 chains), SLVT share, the spare groups, the
accumulator loop, the port registers' clock, scan shift through every
chain, the four-state check after reset, the abstract's outline and the
routed netlist's proof against the RTL.

4 Not applicable, notes and what was not run
============================================

Sign-off found nothing to judge in the following checks.

=========  ==================================================================
Check      Reason
=========  ==================================================================
frozen     The configuration freezes nothing: the release is the base, not
           a fix of it. The fix's configuration has a frozen section.
antenna    The kit has no antenna rules.
rebuilt    No committed view is listed. The views are built, not committed.
levels     The block has no hardened block inside it.
faults     No fault special to this project is listed.
=========  ==================================================================

The checks passed with the notes below, each a limit of what was checked.

- Paths and power through the SRAM macros rest on their typical views, so
  timing through them, macro power and static drop are estimates. The
  constraints derate the macros by 10%.
- The RTL comparison rests on 20,000 random cycles for 1,098 of its
  33,818 compare points. ``make equivalence-routed`` proved the hand-off
  netlist equal to the RTL in the same run.
- Equivalence and the RTL comparison hold ``scan_en`` and ``scan_mode`` at
  0 and leave the scan outputs out. ``make scan-shift`` shifts through
  every chain of the hand-off netlist, the spare flops included.
- The crossings check judges structure only and does not search the shift
  mode.
- DRC ran the deck on 103 of the die's 513 windows and leaves 126,635
  markers in 14 rules that stock blocks break too. LVS traces the GDS's
  metal to the cells' pins, since the kit has no LVS deck, and takes the
  macros as their LEF pins.
- Neither the libraries nor the specification limit fanout.
- One set of RC rules serves the slow and the fast corner.
- Power is from a simulation without cell delays, so glitch power is left
  out, and static drop assumes ideal supplies at the bump feed points.

Not run for the release: the DRC windows of other seeds and the mutant
draws of other seeds (last run on R08's layout and R11's design).

5 Static drop at other bump offsets
===================================

``make ir-sweep`` ran sign-off's IR check alone with the bump grid moved
by each of the 19 offsets of the integration notes (section 6) and the
signed-off alignment, four at a time, in the build folder of commit
c000fcd, whose hand-off DEF and GDS equal R21's byte for byte. It took
about two hours beside the other runs, since each run simulates the
workload again for its activity. Each cell gives the drop of VDD, then
VSS, in percent of the supply at SS.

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

Every offset stays under 2.5%, and the worst differs from that of
release 1.1 (2.25% and 2.09%) by at most 0.01 points. The run at (0, 0)
gives R21's own figures.

6 Landing checks
================

The landing checks (``.ci/run`` with an empty home folder) passed in a
clean clone of commit a95d166 beside the locked limits, with the lock
compared: 8 passed and 0 failed, in 24 minutes. Commit 8744471 then added
the ECO patch script's small cases to ``make ci``, and the landing checks
passed again in a clean clone of that commit: 9 passed and 0 failed, in 23
minutes.

.. code-block:: text

   === function: PASS (907 s)
   === place: PASS (144 s)
   === equivalence: PASS (38 s)
   === early: PASS (228 s)
   === floorplan: PASS (1 s)
   === slvt: PASS (1 s)
   === spares: PASS (1 s)
   === eco-cases: PASS (41 s)
   9 passed, 0 failed

The trial of the metal-only ECO stage on this release's layout, run E1, is
recorded with the runs of the spare cells (record of runs R18 to R20,
section 5). It is not part of the release.
