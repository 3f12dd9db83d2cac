Register names of unpacked arrays
=================================

``signoff run --only equiv,rtl`` on the placed database of ``f546013``
(``-D stage=3_place``): equiv passed, rtl failed with "5 of 7324 registers' next states differ
from the RTL: label_drain.label_last_q, label_drain.skid_last[0] to [3]".

Cause, read from the synthesized netlist: synthesis read the RTL with unpacked arrays kept as
flat vectors (``read_slang --no-implicit-memories``), and ``splitnets`` then named the bits of an
ascending unpacked array in reverse. The flop named ``label_drain.skid_last[0]`` loads when
``skid_tail`` is 3, so it holds the RTL's entry 3. The netlist is correct; its names are not the
RTL's, and the rtl check matches registers by name. The 64-bit ``skid_data`` entries were
matched by structure and passed.

Change: synthesis lets unpacked arrays become memories, which ``memory_map`` turns into flops
named by entry (``skid_last[0]`` is entry 0, ``skid_data[0][5]`` bit 5 of entry 0).

Result on the new netlist (floorplan database, ``-D flow=build/flow_s2 -D stage=2_floorplan``):
equiv 6 of 6, rtl 6 of 6 pass. Synthesized cells 54,111 against 54,200 before.
