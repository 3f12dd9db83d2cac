Clock tree: macro leaves and hold cells
=======================================

Three clock-tree runs from the same placement scheme, 15 macro clock pins, judged after the
tree's repair with placement parasitics (SS setup, FF hold, 5% derate). Each run frees the
kit's hold cells HB1xp67 to HB4xp67 for hold repair, and gives the macros' clock pins 20 ps more
hold uncertainty than the SDC during repair (the flow's margin for extraction, see
runs/route_first.rst). The record of the previous tree, without either, is runs/grt_first.rst.

===================================== ======== ========= ========== ======== =================
Macro clock leaves                    Commit   Setup WNS Hold WNS   Cells    Hold repair cells
===================================== ======== ========= ========== ======== =================
one buffer a macro, leaf's parent     3fb24df  +3.0      +11.8      66,966   7,671
  (runs/grt_first.rst, no HB cells)
one buffer a macro, leaf's parent     f546013  -0.6      +9.8       63,886   4,607
one buffer a pin, two levels up       b6ded70  +3.9      +11.5      64,134   4,928
one buffer a pin, three levels up     b6ded70  +4.9      +10.0      63,688   4,482
the same, chains ordered by leaf      b6ded70  +7.0      +10.0      61,820   2,613
the same, each through a tap at the   8195c28  +1.3      +11.4      61,649   2,427
  upper tree buffer
===================================== ======== ========= ========== ======== =================

The first two rows used the netlist before runs/synth_names.rst, the last two the one after;
the last two rows ran at 6 threads in their own folders (``MACRO_CLOCK_LEVELS=3``, and the
scan order of the next commit for the last), the others at 8. The three-level run was repeated at
8 threads in the main folder with the same figures.

Freeing the HB cells cut the hold repair by 40%. Where the macro leaves hang moved it by under
10%. Clock arrivals read from the last run at SS (``report_checks -from`` each macro clock pin):

- label macros' read clocks 415 to 426 ps, window macros 385 to 401 ps, instance macros 420 to
  424 ps;
- the flops that capture their read data, on gated branches, 364 to 424 ps;
- in the first scheme a label macro's read clock came at 508 ps, its buffer driving both of
  the macro's 25 fF clock pins in 102 ps.

Where the hold cells of the last run end, following each chain of hold cells to the first
other cell:

==================================== =======
End                                  Cells
==================================== =======
scan input (SI) of a scan flop       2,569
a logic gate                         1,676
data input (D) of a scan flop        121
a macro input                        116
==================================== =======

Most hold repair was therefore on the scan hops from one flop's QN to the next one's SI, which
have no logic between them and are timed for hold in functional mode too. The chains are
stitched by placement before the tree exists, so neighbours in a chain sat on different leaves:
4,007 of the 7,293 hops crossed leaves. ``flow/scan_order.tcl`` now takes each chain leaf by
leaf once the tree is built (the leaves in the order the chain first reaches them, the flops of
a leaf in placement order, a synchronizer's first stage directly ahead of its second), which
leaves 1,109 hops between leaves (``4_cts_chains.rpt``) and cut hold repair to 2,613 cells, 42%
fewer, with setup 2 ps better.

The port registers (``4_cts_ports.rpt``, registers on stream and ring port paths against the
mean clock arrival, limit 30 ps) showed the cost of hanging the macro buffers straight on upper
tree nets: their long wires slowed those nets, and 286 of 779 port registers strayed up to
68.4 ps from the mean (worst 20.5 ps in the first scheme). In the last row each macro buffer is
fed by a tap buffer placed beside the tree buffer that drives the upper net, so the long wire
loads the tap: the port registers are within 27.3 ps, macro clocks arrive at 392 to 422 ps, and
hold repair is 2,427 cells. The flow keeps the last row.
