Placement with scan flops
=========================

``make ci`` in a clean clone at commit ``1ddb2a1``, 8 threads. Every flop is the scan flop SDFHx1 from the floorplan on,
and the sixteen chains are stitched after global placement (15 on ``clk`` with 476 or 477 flops, 1 on ``ring_clk``
with 141). Timing is at SS with 5% derate and 27 ps setup uncertainty, clocks ideal.

=========================== =================== ===================
Figure                      First placement     With scan flops
=========================== =================== ===================
placed cells                57,585              57,945
cell area                   6,763 um2           7,332 um2
utilization                 49.0%               50.7%
setup WNS / TNS             +39.3 ps / 0        +77.4 ps / 0
hold WNS (SS)               +5.2 ps             +11.5 ps
=========================== =================== ===================

Worst setup endpoints, from ``3_place_timing.rpt``::

  label_drain.skid_count[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  833.66  756.26   77.39 (MET)
  logit_array.g_lane[30].product_q[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  819.02  737.00   82.02 (MET)
  label_drain.label_data[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  827.14  735.09   92.05 (MET)

The placed design is within the 5% target of the period with room to spare. The early sign-off passed lock,
placement (taps), constrained, exceptions and sdc in both modes, and the floorplan check passed (aspect 2.000, 18 um
channels, window macros R180 and MX with read pins north, pin order, M2 to M7, sixteen chains).

The first early run of this commit's parent failed in shift mode::

  fail input_delay/shift: inst_data[0], inst_data[10], inst_data[11] and 370 more: no [[timing.port]] gives input_ns

because the stream ports had zero delays in shift mode, which no port budget covers, and without delays they were
unconstrained. In shift mode the tester drives them as it drives the scan ports, so the sign-off configuration gives
them the scan ports' 4.0 ns and the shift constraints set it.
