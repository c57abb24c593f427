.. ============================================================================
.. r07_clock.rst : run R07, macro clock buffers and the first signed-off run
.. ============================================================================

=====================================================
R07: macro clock buffers, ECO rounds, signed off
=====================================================

R06 failed on setup at the decision inputs, hold on scan paths and clock
slew, all traced to one cause in its ECO log: 69 port registers lay more
than 40 ps after the mean clock arrival at SS before the ECO, because the
clock-tree script had hung the delay-line macros' four clock pins (25 fF
each, from their Liberty view) on a level-3 net of the tree, which slowed
every leaf below it. Their input paths then took hold chains of nine buffers,
and the ECO's one clock buffer for all the late registers gave 85 ps of
clock slew.

R07 changes the flow scripts only (commit 7bb0a64 for the flow, 947af6b for
the run), on the same frozen netlist and floorplan:

- ``flow/cts.tcl``: each macro gets a BUFx12 of its own, placed beside the
  leaf buffer nearest to its clock pins and fed from the net that feeds that
  leaf. The feed net now takes one buffer input in place of the macro pins.
- ``flow/cts.tcl``: port registers more than 20 ps after the mean arrival at
  SS, by placement estimates, move to buffers fed from their leaf's feed, in
  clusters of at most 12 by location. None did in this run.
- ``flow/eco.tcl``: the ECO runs in rounds: each round edits, legalizes new
  and resized cells, reroutes the touched nets and extracts again, and
  another round follows while hold misses on the extracted wires (at most
  three). Late port registers are split over buffers of at most 12 loads.
- ``make views`` cuts the hand-off abstract's obstructions to the L.

A trial (R07t in the runs table) first ran the new tree and ECO scripts
from the tree stage on R06's placement, and sign-off's slack and clocks
checks alone on its ECO result: both passed, with setup +32.0 ps and hold
+8.7 ps. Its scripts were then committed as 7bb0a64, after a change that
gave the ten macro clock nets other names and nothing else; the clean run
below gave the same setup and hold slack.

The run was made by ``make signoff`` in a clean clone of commit 947af6b: it
synthesized the RTL, ran the flow to GDS, the ECO, the views, the whole
sign-off run and the own checks in 41 minutes, and ended with 8 passed and 0
failed. The clone has no lock folder beside it, so sign-off's lock check was
not applicable there; the same results were signed off again in the
development checkout, where the lock is compared (see below).

Flow figures
============

The flow's own figures are from the stage logs of the clean-clone run.

===============================================  ==============  ==============
Item                                             R06             R07
===============================================  ==============  ==============
Setup WNS after the tree's repair (estimates)    +16.4 ps        +21.0 ps
Setup WNS before that repair                     -44.0 ps        +0.8 ps
Hold buffers at the tree stage                   9,172           6,194
Hold buffers at global route                     1,235           1,634
Port registers over 40 ps late before the ECO    69              0
Worst port register before the ECO, SS           +60.9 ps        +10.3 ps
ECO: hold buffers, rounds                        324, 1          73, 1
ECO: worst hold on its own extraction, after     -27.7 ps        +8.5 ps
===============================================  ==============  ==============

Whole sign-off run
==================

Excerpt of the clean-clone run (``build/rodeo_rfc/signoff``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 371 s
   PASS  clocks       16 of 16 items passed, 1533 s
   PASS  ir           2 of 2 items passed, 2053 s
   PASS  drc          3 of 3 items passed, 2006 s
   PASS  mutants      2 of 2 items passed, 2023 s
   figures: bench_tone_rate_pct=100 bench_cycles=93983 synth_cells=50768
     die_area_um2=50067 core_area_um2=50067 cell_area_um2=9550.8
     wire_length_um=4.694e+05 power_mw=54.218 period_ns=0.889
     setup_slack_ns=0.032024 hold_slack_ns=0.008684 timed_endpoints=45628
   SIGNOFF PASS rodeo_rfc: 27 passed; not applicable: lock, frozen,
     antenna, rebuilt, levels, faults, record

===============================  ====================  =====================
Item                             R06                   R07
===============================  ====================  =====================
Setup, SS                        -13.1 ps (4)          +32.0 ps
Hold, FF                         -24.4 ps (81)         +8.7 ps
Hold, TT                         -12.7 ps (13)         +15.2 ps
Clock slew at TT                 85.3 ps (63 pins)     25.1 ps
Port skew at SS (limit 44.45)    38.8 ps               10.5 ps
Static drop VDD, VSS             1.04%, n/r            0.99%, 0.75%
Power at SS                      54.2 mW               54.2 mW
Accumulator loop, SS (own)       +60.2 ps              +106.1 ps
Port registers from their mean   37.4 ps               13.3 ps (SS), 12.3 (FF)
SLVT share (own)                 3.4%                  8.8%
Placed cells (own SLVT count)    64,365                62,132
===============================  ====================  =====================

The worst setup path runs inside the residual unit
(``u_residual.d_q[73]`` to ``u_residual.hd_ir[26]``); the worst hold path at
FF is a scan path inside it (``u_residual.y_q[124]`` to
``u_residual.y_q[275]/SI``).

Sign-off's notes that stay with this run: the macro paths and macro power
are estimates, as the macros have typical views only; its RTL-to-netlist
comparison rests on random cycles for 1,098 of 33,767 compare points; three
mutants survive, the same three that change nothing at the ports
(specification, section 13); the DRC deck ran on 103 of the die's 513
windows. The router still reports 200 markers between the FFT pins and the
area outside the polygon die, which sign-off's routing check does not count.

Own checks in the same run: floorplan (54.1% of the L, 16 chains), SLVT
share 8.8%, accumulator loop +106.1 ps, port registers 13.3 ps from their
mean, scan shift through all 16 chains of the routed netlist, four-state
after reset on the RTL and the routed netlist, and the hand-off abstract
inside the L (1,160 shapes): all pass.

Run with the lock compared
==========================

The clean clone has no lock folder beside it, so its run could not compare
the locked limits. The clone's results were copied into the development
checkout's build folder and the whole sign-off run was made again there
(``signoff run signoff/rodeo_rfc.toml --record --out build/signoff_r07``);
its figures are those in ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   ...
   SIGNOFF PASS rodeo_rfc: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

Every figure equalled the clean clone's.

Static drop at other bump offsets
=================================

``make ir-offset IR_OFFSET="X Y"`` moves the chip's bump grid by X and Y um
from the signed-off alignment and runs sign-off's IR check alone. It was run
for 19 offsets: every 12.5 um in both directions, and every 6.25 um in x
where the drop peaks. All stayed under 2.5%; the worst was 2.26% of VDD at
(12.5, 0), where the VDD column nearest to the delay-line macros falls over
the notch. The table is in the integration notes, section 6.
