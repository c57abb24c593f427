.. ============================================================================
.. r05_eco.rst : run R05, hold and port-skew ECO
.. ============================================================================

=================================
R05: hold and port-skew ECO
=================================

R05 is the scripted ECO stage (``make eco``, ``flow/eco.tcl``) on the routed
R04 database. It reads the database with extracted parasitics at the slow and
fast corners, and makes two changes.

- The nine FFT input registers of ``u_input`` that sat more than 40 ps after
  the mean arrival of the port registers at SS get a clock buffer of their
  own (BUFx12) on their branch net, so they are clocked one leaf earlier.
  Their branch also carries the delay-line macros' clock pins, whose load
  slowed its leaves.
- Hold is repaired with a 3 ps margin on the extracted wires.

Only new and resized cells are legalized, and only the 974 touched nets are
routed again. Sign-off's timing, clock and routing checks before and after
are compared below.

=====================================  ==================  =================
Item                                   R04                 R05
=====================================  ==================  =================
hold/func/FF, hold/shift/FF            -1.3 ps, 2 miss     +8.3 ps
hold/func/TT                           +6.1 ps             +13.4 ps
setup/func/SS                          +21.1 ps            +21.3 ps
port_skew/func/SS/clk (limit 44.45)    46.5 ps, 9 over     39.5 ps, 0 over
port_skew/func/TT/clk                  37.9 ps             35.3 ps
port_skew/func/FF/clk                  33.4 ps             33.1 ps
routing                                6 of 6 pass         6 of 6 pass
=====================================  ==================  =================

The ECO added one clock buffer and 62 hold buffers and resized 95 cells; no
existing cell moved. The router still lists the same 200 markers between the
FFT pins and the region outside the polygon die, which sign-off's routing
check does not count.

The worst port register at SS is now ``u_weight.feq_tuser[3]`` at 39.5 ps,
4.9 ps inside the limit. The cause of the late branch belongs in the clock
tree script: the delay-line clock pins should get a buffer of their own
there, and hold should be repaired on extracted wires in the flow, so the
ECO is left with less to do.

Whole sign-off run
==================

A whole sign-off run was then made on R05, with the structure allowance for
the two ignored address bits and the crossing entries added. Every check
passed but the static drop, which read 3.33% of VDD at the delay-line
macros:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           1 of 2 items passed
     fail drop/VDD: 3.3284 % (at most 2.5), 21 mV at
       u_delay.u_line_high.u_macro (90.418, 183.264)
   SIGNOFF FAIL rodeo_rfc (not signed off): 27 passed; failed: ir

The power check gave 54.4 mW, 37.7 mW of it in the macros, which is above
the 28 mW that the analysis must count, so macro power is not counted twice
and not short. The drop at the macros' VDD pins was 21 mV, against 8 mV at
the cells beside them and 7 mV at the macros' VSS pins, so the cause lay in
the grid over the macros rather than in the bumps. Run R06 changes the grid.
