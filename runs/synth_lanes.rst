First synthesis at 32 and 16 lanes
==================================

The whole design was synthesized at ``MULT_LANES`` 32 and 16 with ``make synth`` (Yosys, LVT cells at SS, flops
mapped to DFFHQNx1, no stock adder map, ABC mapping for delay), at commit ``96c9462``.

========================= ============ ============
Figure                    32 lanes     16 lanes
========================= ============ ============
cells                     54,081       41,855
flip-flops                7,291        6,792
standard-cell area        6,645 um2    5,233 um2
macro area                9,138 um2    9,138 um2
========================= ============ ============

The planned size of about 50,000 cells holds at 32 lanes, which is built, so the estimate stands. At 16 lanes the
logits of a pass take 200 cycles and set the rate, so the 128-cycle pass is lost for a saving of 12,000 cells and
1,400 um2. Both netlists keep the byte-slice register names that the placement script looks for.
