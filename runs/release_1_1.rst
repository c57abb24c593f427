.. ============================================================================
.. release_1_1.rst : run R17, the release run of version 1.1
.. ============================================================================

===================================
R17: release 1.1 from a clean clone
===================================

1 Run
=====

R17 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
33be55b, with an empty build folder and an empty home folder, and with the
locked limits beside the clone, so that the lock was compared. It
synthesized the RTL, ran the flow to GDS, the ECO and the views, then the
whole sign-off run on the hand-off folder with the release bars, and the
project's nine own checks. The release bars compare every recorded figure
with ``runs/signoff.csv`` (from R16) within 2%, and let no item stand on the
pending list. The run took 44 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 368 s
   PASS  clocks       16 of 16 items passed, 1364 s
   PASS  bench        14 of 14 items passed, 1439 s
   PASS  drc          3 of 3 items passed, 2064 s
   PASS  ir           2 of 2 items passed, 2120 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rodeo_rfc: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   === handoff: PASS (2 s)
   === scan-shift: PASS (14 s)
   === equivalence-routed: PASS (41 s)
   10 passed, 0 failed

2 Views
=======

The hand-off check printed the views below with the verdict. They are the
views of release 1.1.

======================  ================================================================
View                    SHA-256
======================  ================================================================
``rodeo_rfc.gds``       c9ef85685a440d414099d1e57451a7d65582aa62386423b89f3fc5039bb29229
``rodeo_rfc.def``       689aef83d55afe6bd65a1bce6027dfd0c7e6737616c7da77dc23af25ae98a1a8
``rodeo_rfc.lef``       cc84bdfc6d7f194a6311854e3a3d0059065258604473277a59e9b222340cfd77
``rodeo_rfc_slow.lib``  910922f39e1190e659effb6bb909f09c314689de6c4125fbe72a56279a6581b8
``rodeo_rfc_fast.lib``  2112fe3aa9a5a19311485c48b1c94647cab26ef940f3c1aa032c21526e43d96e
``rodeo_rfc.v``         765e3809f3a7229bafc34f9120204e95bb7e4b65912e9b7561882ce42985f597
``rodeo_rfc.spef``      c57eb6d9ad232f5cef3a9de9924092efc629645fa3856889bc7632051e0f0233
``func.sdc``            f5289aa245cd8e743d0a49e61fcd753ca61ce680347e0f7e8e59b9d69a2572d0
``shift.sdc``           dc890f02f22fcf8a91d17eae89e191ba8339099d9298b50d3de49b099a1456d4
======================  ================================================================

Against R16, the views are the same byte for byte but ``shift.sdc``, whose
comment on the tester's strobe was corrected after R16. Against release 1.0
(R14), the layout, the timing models, the netlist and the parasitics are
new, while the abstract and ``func.sdc`` are unchanged.

3 Figures
=========

The figures of R17 are compared below with those of R16, which the README
gave before the release, and of R14, release 1.0.

===================================  =====================  =====================  =====================
Figure                               R14, release 1.0       R16 (README)           R17
===================================  =====================  =====================  =====================
Verdict                              29 passed, record      28 passed              29 passed, record
Hold buffers (cell breakdown)        7,901                  2,059                  2,059
Placed cells                         62,132                 55,660                 55,660
Setup at SS, hold at FF              +32.0, +8.7 ps         +38.8, +7.9 ps         +38.8, +7.9 ps
Port skew at SS, FF                  10.5, 11.5 ps          14.5, 12.0 ps          14.5, 12.0 ps
Clock slew at TT                     25.1 ps                24.0 ps                24.0 ps
Static drop, VDD and VSS             0.99%, 0.75%           0.98%, 0.75%           0.98%, 0.75%
Power at SS, macros, cells           54.2, 37.7, 16.5 mW    54.0, 37.7, 16.3 mW    54.0, 37.7, 16.3 mW
Cell area, wire length               9,551 um2, 469,405 um  9,052 um2, 475,421 um  9,052 um2, 475,421 um
Die area (goal at most 50,067 um2)   50,066.6               50,066.6               50,066.6
Coverage, lines and branches         99.0%, 97.4%           99.0%, 97.4%           99.0%, 97.4%
Mutants, all and control             96.7%, 90.0%           96.7%, 90.0%           96.7%, 90.0%
Bench cycles, tone rate              93,980, 100            93,980, 100            93,980, 100
Accumulator loop (own check)         +106.1 ps              +103.2 ps              +103.2 ps
Port registers from mean, SS and FF  13.3, 12.3 ps          14.5, 13.1 ps          14.5, 13.1 ps
Utilization of the L, SLVT share     54.1%, 8.8%            54.1%, 7.7%            54.1%, 7.7%
Own checks passed                    9                      9                      9
===================================  =====================  =====================  =====================

Every figure of R17's report equals R16's but the RTL simulation time (7.9
against 8.0 s), and the release bars found every recorded figure within 2%
of R16's record. The release run's picture of the layout (``make picture``)
equals the README's byte for byte. The own checks are those of R16: the
hand-off check, the floorplan (54.1% of the L, 16 chains), SLVT share, the
accumulator loop, the port registers' clock, scan shift through every
chain, the four-state check after reset, the abstract's outline and the
routed netlist's proof against the RTL.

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
- The RTL comparison rests on 20,000 random cycles for 1,100 of its
  33,767 compare points. ``make equivalence-routed`` proved the hand-off
  netlist equal to the RTL in the same run.
- Equivalence and the RTL comparison hold ``scan_en`` and ``scan_mode`` at
  0 and leave the scan outputs out. ``make scan-shift`` shifts through
  every chain of the hand-off netlist, in the new order.
- The crossings check judges structure only and does not search the shift
  mode.
- DRC ran the deck on 103 of the die's 513 windows and leaves 125,814
  markers in 14 rules that stock blocks break too. LVS traces the GDS's
  metal to the cells' pins, since the kit has no LVS deck, and takes the
  macros as their LEF pins.
- Neither the libraries nor the specification limit fanout.
- One set of RC rules serves the slow and the fast corner.
- Power is from a simulation without cell delays, so glitch power is left
  out, and static drop assumes ideal supplies at the bump feed points.

Not run for the release: the full bump-offset sweep of static drop (19
offsets on R07's layout; three of the worst were run again on this layout,
record R15 and R16), the DRC windows of seeds 1 to 4 (run on R08's layout)
and the mutant draws of seeds 1 and 2 (run on R11's design, whose RTL and
testbench have not changed since).

The landing checks (``.ci/run`` with an empty home folder) then passed in a
clean clone of commit c474d1e beside the locked limits, with the lock
compared: 7 passed and 0 failed, in 20 minutes. Commit 7e2811a later
merged repeated procedures of the layout scripts, and a rebuild in a
scratch copy gave the nine views of this release and the floorplan tables
byte for byte.
