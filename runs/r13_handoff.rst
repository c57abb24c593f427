.. ============================================================================
.. r13_handoff.rst : run R13, sign-off on the hand-off set
.. ============================================================================

================================================
R13: sign-off on the hand-off set at the outline
================================================

1 Change
========

The specification's limits now hold the frozen outline as a goal, a die
area of at most 50,067 um2. Up to R12 the sign-off configuration read the
flow's ``7_eco.def`` and ``7_eco.gds``, and ``make views`` copied them into
the hand-off folder afterwards, so nothing tied the files handed over to
the passing run. From commit 7f33adc on:

- Sign-off reads ``rodeo_rfc.def`` and ``rodeo_rfc.gds`` of the hand-off
  folder, which now also holds the DEF and a ``SHA256SUMS`` of every view.
- The own check ``handoff`` (``scripts/handoff_check.py``) fails unless
  every view equals its listed checksum, the DEF and GDS that the run read
  are the folder's, the SDC copies equal those the run read, and the
  verdict is PASS. Fed R12's report, which read the flow's files, it
  failed on the DEF and the GDS, and it failed on a copy of the folder with
  one SDC changed.
- ``make equivalence-routed`` proves the hand-off netlist file itself.

The views rebuilt at 7f33adc from the unchanged layout equal those of R12
byte for byte.

2 Run
=====

R13 is ``make signoff`` at commit 7f33adc in the development checkout,
with the lock compared and ``--record``. Synthesis, the layout and the ECO
were not redone, since their inputs had not changed. The sign-off run took
53 minutes and ended as follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 533 s
   PASS  clocks       16 of 16 items passed, 1424 s
   PASS  drc          3 of 3 items passed, 2471 s
   PASS  ir           2 of 2 items passed, 3150 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS rodeo_rfc: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   === handoff: PASS (2 s)
   10 passed, 0 failed

The goals check read a die area of 50,066.6 um2 against 50,067 and a tone
rate of 100 per 100 offered. The run's checks were sign-off and nine own
checks: hand-off, floorplan, SLVT share, accumulator loop, port-register
clock, scan shift, four-state after reset, abstract outline and the proof
of the hand-off netlist.

The hand-off check printed the views below with the verdict.

======================  ================================================================
View                    SHA-256
======================  ================================================================
``rodeo_rfc.gds``       cbd2a7df45c0925f403bf3df6626e3b3124b54597eca0e41f17392e09212cac3
``rodeo_rfc.def``       ee68ba7346d1e2a431fad0e850529d876eba90faebfaf0c5ce91dc105ad837b6
``rodeo_rfc.lef``       cc84bdfc6d7f194a6311854e3a3d0059065258604473277a59e9b222340cfd77
``rodeo_rfc_slow.lib``  f98c4335becf6fb4593432195c598f2814837b02205f021a44524ea6b632ebca
``rodeo_rfc_fast.lib``  7332955ad72d08160ee79024c8a7b494b8314d0e42f38fdfb386c7992e208bbb
``rodeo_rfc.v``         feb1576d59fdddc0ede1190c0a9776402694f0c326c983baa9b322e0efe4bef1
``rodeo_rfc.spef``      83a84d08c6989bade6f6487433d2b6227ccb303b8e5ba4d7a205849ff5a8a6ad
``func.sdc``            f5289aa245cd8e743d0a49e61fcd753ca61ce680347e0f7e8e59b9d69a2572d0
``shift.sdc``           ee16fbfbf9e84f269bd7d185007d7b2e9bf8d8487060e5a91619ae6c05c0fb05
======================  ================================================================

3 Figures
=========

The figures of R13 are compared with R12's below. Every figure of the
report equals R12's but the RTL simulation time, so ``runs/signoff.csv``
did not change.

====================================  =================  =================
Figure                                R12                R13
====================================  =================  =================
Files read                            flow's results     hand-off folder
Die area, goal at most 50,067 um2     not judged         50,066.6
Setup at SS, hold at FF               +32.0, +8.7 ps     +32.0, +8.7 ps
Port skew at SS, FF                   10.5, 11.5 ps      10.5, 11.5 ps
Clock slew at TT                      25.1 ps            25.1 ps
Static drop, VDD and VSS              0.99%, 0.75%       0.99%, 0.75%
Power at SS, macros                   54.2, 37.7 mW      54.2, 37.7 mW
Coverage, lines and branches          99.0%, 97.4%       99.0%, 97.4%
Mutants, all and control              96.7%, 90.0%       96.7%, 90.0%
Accumulator loop (own check)          +106.1 ps          +106.1 ps
Port registers from mean, SS and FF   13.3, 12.3 ps      13.3, 12.3 ps
Own checks passed                     8                  9
====================================  =================  =================

4 Fault found in the timing models
==================================

While the integration notes' timing tables were written from R12's views,
the slow model's clock paths of ``clk`` read 158 to 205 ps, against
sign-off's mean arrival of 271.9 ps on the same layout. The views stage
extracted the parasitics but never read them back, so every arc of both
models was timed on cells alone, in R13 and in every run before it. The
FFT inputs' setup in the slow model (280 ps) then lay 10 ps over the bound
that their budget sets, and the outputs' earliest clock to output lay
under theirs. Sign-off reads neither model, so its verdict is unchanged.

Commit 28fcd27 reads the SPEF back before the models are written, the
fast session from the slow session's SPEF. Written again from R13's layout,
every interface lies within its bounds (integration notes, section 4), and
two rebuilds gave the same views byte for byte. The models before and after
the fix are compared below.

===================================  =============  =============  =====
Figure of the slow model (ps)        R13            After 28fcd27  Bound
===================================  =============  =============  =====
``clk`` clock tree path              158 to 205     263 to 311
FFT input setup                      280            227            270
FEQ output, latest clock to output   262            437            689
===================================  =============  =============  =====

The models of R13 listed above are the faulty ones, and run R14 carries the
corrected ones.
