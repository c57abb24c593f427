.. ============================================================================
.. r04_route.rst : run R04, first routed layout
.. ============================================================================

===========================
R04: first routed layout
===========================

R04 took the R03 netlist through the clock tree, routing and fill on the
same settings, and sign-off's timing and layout checks were run on it
(``--only`` slack, clocks, electrical, corners, parasitics, sdc, constrained,
exceptions, placement, macros, grid, routing, antenna). Power, IR drop, DRC,
LVS, gate simulation and the logic checks were not run. The lines of the
report that failed are given below.

.. code-block:: text

   FAIL  slack        34 of 36 items passed
     fail hold/func/FF: -0.001327 ns (at least 0),
       u_weight.lower_3[52]$_DFF_P_/QN to u_weight.sum_im_4[3]$_DFF_P_/SI;
       2 of 22581 endpoints miss
     fail hold/shift/FF: -0.001327 ns (the same path)
   FAIL  clocks       15 of 16 items passed
     fail port_skew/func/SS/clk: 0.046525 ns (at most 0.04445),
       u_input.tone_index[9]$_DFF_P_/CLK at 0.3111, mean 0.2646;
       9 of 238 port registers over
   PASS  routing      6 of 6 items passed

The results are listed below.

===============================  ===================================
Figure                           R04
===============================  ===================================
Cells after routing              62,646
Hold buffers from the tree step  7,146
Clock latency and skew (tree)    161 to 166 ps, 4.5 ps
Setup slack, sign-off, SS        +21.1 ps
Hold slack, sign-off, FF         -1.3 ps (2 endpoints)
Accumulator loop, extracted      +117.4 ps
Global-route overflow            0
Router's markers                 200, all on FFT pins at the notch
Sign-off routing check           0 markers
SLVT share                       10.2%
===============================  ===================================

The two hold misses are a scan path between flops on different leaves of the
tree, which the flow saw as met with its 10 ps margin. The port-skew miss is
at the FFT input registers, whose leaves come out about 47 ps after the mean
arrival of the port registers. The router's 200 markers are end-of-line and
short markers between the FFT pins and the region outside the polygon die.
Sign-off's own routing check finds none of them.

The project's own checks were run on the routed netlist. The scan-shift
simulation shifted 2,400 bits through each of the 16 chains (15 of 705 or
706 flops on ``clk``, one of 175 on ``pclk``) and every chain returned them
after exactly its length (SCAN PASS). The four-state simulation from an
unknown start found no control output unknown after reset, and all 125
reset flops behind clock gates known, in the RTL and in the routed netlist
(FOUR-STATE PASS).

Next: a larger hold margin or a hold ECO on the routed database, a tree that
holds the port registers to the mean, and the remaining sign-off checks.
