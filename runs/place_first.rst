First placement
===============

``make place`` at commit ``96c9462``, 8 threads, LVT cells only, ideal clocks, SS corner with 5% derate and 27 ps setup
uncertainty.

The die is 261.36 by 130.68 um (core 257.04 by 126.36 um), sized so that cells and macros reach 54% of the core after
25% growth from synthesis. The window macros form the south band of the west region, in R180 and MX pairs that face an
18 um channel each, and the label, box and coefficient macros sit east. The 1,808 byte-slice registers are fixed in
their column bands before global placement.

======================= ===========
Figure                  Value
======================= ===========
placed cells            57,585
cell area               6,763 um2
utilization             49.0%
setup WNS / TNS         +39.3 ps / 0
hold WNS (SS)           +5.2 ps
slice registers outside 0 of 1,808
======================= ===========

Worst setup endpoints, from ``3_place_timing.rpt``::

  logit_array.read_word_q[5]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_L)  845.61  806.29   39.32 (MET)
  proto_ingest.beat[6]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_L)  854.66  772.43   82.22 (MET)
  label_drain.label_data[39]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L)  839.67  743.23   96.43 (MET)

The window-read counter's last-word decode drives loaded gates across the array, the prototype ingest's beat counter
has a long enable chain, and ``label_ready`` fans out to the 64 data flops of the drain. All meet with ideal clocks.
Scan flops, the clock tree and wires are not in these figures.

.. image:: place_first.png
