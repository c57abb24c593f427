.. ============================================================================
.. r03_lanes.rst : run R03, one solver lane
.. ============================================================================

==========================
R03: one solver lane
==========================

The trial synthesis gave about 13,000 cells for each lane and 67,000 in all
with two lanes, against the planned 50,000 placed cells. ``LANES`` was set to
1, the lane was reworked (control word decoded a step ahead, one shared
normalizer, 11,300 cells), registers that served nothing were trimmed, and
the residual, tone-path sum and symbol-count paths were re-pipelined.

R03 is the resulting netlist through legal placement.

=============================  ========
Figure                         R03
=============================  ========
Synthesized cells              50,487
Flops                          10,760
Placed cells                   53,191
Utilization of the L           54.1%
Worst setup slack (ps)         +40.2
TNS (ps)                       0
Accumulator loop slack (ps)    +111.3
SLVT share                     11.0%
=============================  ========

The placed netlist was proved equal to the RTL with the scan enable held at
0, and the early sign-off run passed every check it makes. The worst path
lies in the lane's multiplier, from the LOAD register through a carry-save
tree:

.. code-block:: text

   u_lane[0].u_solver.load[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)     43.90
   rebuffer2417/Y (BUFx2_ASAP7_75t_SL)                             103.66
   u_lane[0].u_solver._12856_/Y (OR2x2_ASAP7_75t_L)                220.68
   ...

The floorplan check first failed on this run: its trace of chain 8 stopped at
a CKINVDCx20 that repair had used as a data inverter. The trace now follows
CKINV cells as inverters, and all 16 chains trace to their inputs.
