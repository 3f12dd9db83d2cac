Clock tree and first global route
=================================

``make final views`` in a clean clone at commit ``3fb24df``, 8 threads. The run reached global routing, and detailed
routing stopped at once on an error of the script (the router's deprecated layer options, then a report path inside a
braced ``tee`` that Tcl did not substitute). Both are fixed in the following commit and detailed routing has not yet
completed. Slack is with estimated global-route parasitics, SS for setup and FF for hold, 5% derate.

==================================== ================= =================
Figure                               After clock tree  After global route
==================================== ================= =================
setup WNS / TNS (SS)                 +3.0 ps / 0       +2.8 ps / 0
hold WNS (FF)                        +11.8 ps          +12.0 ps
cells                                66,966            67,412
cell area                            8,128 um2         8,161 um2
utilization                          53.2%             53.3%
overflow                             n/a               0
==================================== ================= =================

The tree puts the macros' clock pins on the register tree and is built with M5 wire estimates. Hold repair at the fast
corner added 7,671 buffers, about 11% of the cells. The skew report shows why::

  425.34 source latency logit_array.read_delay_q[2]$_SDFF_PP0_/CLK ^
 -198.23 target latency logit_array.lane_gate.icg/CLK ^
  366.60 source latency label_drain.issue_word[5]$_SDFFE_PP0P_/CLK ^
 -474.40 target latency label_arbiter.g_tile[0].id_memory.macro/rclk ^

The clock-gate pins sit about 230 ps earlier than the flops and the label macros about 110 ps later, so paths into the
macros and out of the gated branches need hold delay. Balancing the gated branches and the macro pins against the flop
leaves is the next change to the clock script, and should remove most of the buffers.

Global-route usage is 29% on M2 and M3 and under 10% on M5 to M7, with no overflow on any layer::

  M2              655822        192174           29.30%             0 /  0 /  0
  M3              864384        254321           29.42%             0 /  0 /  0
  M5              733784         69441            9.46%             0 /  0 /  0
  Total          4068595        695142           17.09%             0 /  0 /  0

The congestion map (review row R8) shows the densest areas at the mouths of the two window-pair channels and along
the adder tree's centre line, none over capacity. The macros themselves show as full because they block M1 to M4.

.. image:: grt_congestion.png
