.. ============================================================================
.. r01_rvt.rst : runs R01 and R02, threshold voltages at placement
.. ============================================================================

=========================================
R01 and R02: threshold voltages in repair
=========================================

R01 placed the first full netlist (two lanes, 66,996 synthesized cells) in
the L at 54%. Global placement missed 889 ps by 28.0 ps, with 90 failing
endpoints and a TNS of -757 ps. The worst paths were in the residual (47
endpoints, ``res_e[41]``), the tone path's sum (14, ``sum_im_5[31]``) and the
lane's multipliers (27).

The same netlist had no failing path in OpenSTA with ideal wires. The log of
the floorplan stage showed why: timing repair there had swapped 69,752 cells
to RVT, the accumulator's flops included, since the flow's flavour list named
RVT. R02 left RVT out (LVT and SLVT only) and barred the flops that have no
scan twin from repair. The results are compared below.

======================  =========  =========
Figure                  R01        R02
======================  =========  =========
Worst setup slack (ps)  -28.0      +10.1
TNS (ps)                -757       0
Cells at placement      72,717     71,284
SLVT share              11.2%      12.2%
Accumulator loop (ps)   +31.4      +89.2
======================  =========  =========

The residual and tone-path stages were re-balanced afterwards in the RTL, so
that neither depends on the last 30 ps of the flow.
