.. ============================================================================
.. r06_grid.rst : run R06, denser grid over the delay line
.. ============================================================================

=====================================
R06: denser grid over the delay line
=====================================

R05's whole sign-off run failed only on static drop: 3.33% of VDD at the
delay-line macros, whose 8 um width fell between M7 straps at a 10.8 um
pitch, with three M5 straps of each net picking up their M4 rails. R06 puts
the M7 straps at the M6 pitch (5.4 um) and the macro M5 straps at 1.35 um,
then runs the same flow and ECO on the same netlist (commit 7d54851; the
run's copy of the grid script differed from the commit in comments only).

The drop fell from 3.33% to 1.04% (6.6 mV), but the new routing moved the
timing, and the ECO did not recover it. The whole sign-off run gave the
lines below.

.. code-block:: text

   FAIL  slack        31 of 36 items passed
     fail setup/func/SS: -0.01305 ns, dec_tdata[22] to u_input.dec_d[22];
       4 of 22715 endpoints miss
     fail hold/func/FF: -0.024393 ns, u_delay.queue_index[25] to
       u_delay.queue_head[1]/SI; 81 of 22581 endpoints miss
     fail hold/func/TT: -0.012714 ns; 13 endpoints miss (shift mode alike)
   FAIL  clocks       14 of 16 items passed
     fail slew/func/TT: 85.277 ps (at most 60), u_input.tone_data[15]/CLK;
       63 of 10760 pins over

The ECO log shows the cause. Before it, 69 port registers (the decision
input registers among them) lay more than 40 ps after the mean arrival at
SS, against 9 in R05. The ECO hung all of them on one new clock buffer,
which fixed the port skew (38.8 ps) but gave 85 ps of clock slew at those
pins and moved hold on the paths that leave them; its hold repair then
ended at -27.7 ps by its own extraction.

The results of the two runs are compared below.

===============================  ==================  ==================
Item                             R05                 R06
===============================  ==================  ==================
Static drop, VDD                 3.33%               1.04%
Setup, SS                        +21.3 ps            -13.1 ps (4)
Hold, FF                         +8.3 ps             -24.4 ps (81)
Clock slew at TT                 23.6 ps             85.3 ps (63)
Port skew at SS                  39.5 ps             38.8 ps
Accumulator loop, SS             +117.5 ps           +60.2 ps
Port registers from their mean   26.5 ps             37.4 ps
===============================  ==================  ==================

Next: give the delay-line macros' clock pins a buffer of their own in the
clock-tree script, so their load no longer slows the leaves of that branch;
repair hold on extracted wires in the flow; and let the ECO split late port
registers over buffers that each hold the slew limit.
