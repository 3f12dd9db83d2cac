Tisza-MAE specification
=======================

Tisza-MAE is the instance mask assembly engine of the segmentation NPU. It turns the detection head's instances and the
prototype head's planes into a label map, one 32 by 32 output tile at a time. For each tile it loads a 10 by 10 window of
32 prototype planes. Every instance whose box meets the tile then makes one pass: 100 logits, 100 sigmoid probabilities,
a bilinear upsample to 32 by 32, crop, threshold and per-pixel arbitration against the label tile. A finished tile is
drained as 8-bit instance IDs while the next tile is assembled. What is seen at the ports, the registers and the
arithmetic are given in the interface manual. This document gives the implementation.

The block is hardened flat as ``tisza_mae`` on ASAP7, at 889 ps (1.125 GHz) at SS, 0.63 V, 100 C, with ten SRAM macros.

Rates and sizes
---------------

A pass lasts 128 cycles, set by the label tile: 1,024 pixels read and written 8 a cycle in 128 words. The logits of a
pass take 100 cycles with ``MULT_LANES = 32`` multipliers (one 32-term dot product a cycle), so the logits of pass
``k+1`` run under the upsampling of pass ``k``. ``MULT_LANES`` is 32 or 16, and elaboration stops at any other value. At
16 a logit takes two cycles, and a pass's logits take 200 cycles and set the rate, across tile boundaries as well, so 32
is built.

The workload of the exit criteria is a 4 by 4 tile frame with 8 instances whose boxes meet every tile, 128 passes. The
bench prints ``FIGURE cycles_per_instance_tile X``, where ``X`` is the number of cycles from the first label-tile write
of the first pass to the last label-tile write of the last pass, plus one, divided by the number of passes. The
design gives exactly 128.

Between frames the label writes pause while the next list is taken (five cycles a record) and its first tile is scanned
(one cycle a record) and the first pass runs its logits, less the tail of the previous frame's last pass. The interface
manual gives the bound.

Units
-----

=================== ==================================================================================
Unit                Function
=================== ==================================================================================
mae_proto_ingest    prototype port, skid buffer, pairs adjacent pixels, writes the loading window
mae_window_buffer   two windows of two 64x256 macros each, swapped at tile boundaries
mae_inst_ingest     instance port, five beats a record, coefficient and box memories, frame parameters
mae_sequencer       tile loop, overlap scan, pass issue, window swap, pass descriptors, list admission
mae_logit_array     window read, byte-slice lanes, adder tree, shift, round and saturation
mae_sigmoid         fixed 256-entry table, signed Q3.4 to UQ0.8
mae_prob_tile       two banks of 10 by 10 probability registers
mae_upsampler       descriptor queue, window muxes, eight bilinear lanes, edge clamp, crop, threshold
mae_label_arbiter   label-tile macros, 128-bit read-modify-write, tile hand-over to the drain
mae_label_drain     label port, reads the finished tile's ID macro
mae_ring_node       ring port, registers, commit, on ``ring_clk``
mae_config_sync     configuration and status crossings, with both clocks
=================== ==================================================================================

SRAMs, clock gates and synchronizers are used only through ``mae_sram_64x256``, ``mae_rf_64x64``, ``mae_rf_128x64``,
``mae_clock_gate`` and ``mae_sync``. The top, ``tisza_mae``, holds the reset synchronizers and the first level of the
reset tree, and connects the units.

Logit pipeline
--------------

Cycles count from the read of window word ``w``, for the later pixel of the pair (``2w+1``). The earlier pixel is one
cycle ahead from cycle 2 on.

===== ================================================================================
Cycle Stage
===== ================================================================================
0     both macros of the active window read word ``w``
1     read staging registers in the byte slices take the macro outputs directly
2, 3  operand registers, pixel ``2w`` then ``2w+1``
4     product registers, 16 bits signed
5-9   adder tree, one registered level a cycle, 32 to 1, 21-bit sum
10    right shift by ``LOGIT_SHIFT``, round half up, saturate to Q3.4
11    sigmoid table
12    probability-tile bank write
===== ================================================================================

The limit is 13 cycles, so one stage is left for a wire stage if placement needs it. An assertion in the top holds the
latency at 12. A window word is read every second cycle, which gives one pixel a cycle to the lanes. Each byte slice
``k`` holds the staging of plane ``k`` for both pixels, the operand and coefficient registers, the multiplier and its
product register. The first adder level sits with its slice pair. The coefficient registers take the coefficient
macro's output in the cycle after the sequencer reads it and hold it for the pass.

Rounding is computed as ``(s >> n) + s[n-1]`` in 22 bits, which equals ``floor((s + 2**(n-1)) / 2**n)`` with no
overflow at any shift.

Pass flow
---------

The sequencer owns the tile loop. For the next tile it scans the box memory, one record a cycle, and builds a 64-bit hit
mask. For the current tile it issues one pass for each set bit in index order. A pass is issued when:

* the previous pass has made its last window read, at least a cycle before,
* the pass's probability bank (banks alternate pass by pass) has been released by the upsampling of its previous pass,
* the tile's window is active, and
* the descriptor queue has room.

At issue the sequencer reads the record's box, and a cycle after the pass starts its coefficient word, which the logit
array takes a cycle later still, after the last product of a previous pass that ran back to back. It writes a
descriptor to the upsampler's queue: instance ID, crop bounds in tile coordinates, edge flags, threshold, probability
bank and the flags first of tile, last of tile and last of frame. The shift goes to the logit array. A tile that no box
meets writes a descriptor of its own kind, so that its empty tile reaches the drain in order.

The upsampler takes a descriptor when its probability bank is complete and, for a tile's first pass, when its label
tile allows it (below). It reads the bank and sends one label word of eight candidates a cycle to the arbiter, then
releases the bank. The arbiter reads the stored ID and probability word, chooses per pixel and writes the word back three
cycles after it arrives. The first pass of a tile writes without reading. After the tile's last pass, the arbiter hands
the label tile to the drain.

A tile is released when it has issued its last pass, and the window swaps once that pass has made its last window read
and the next window is fully loaded. Label tiles alternate tile by tile, probability banks pass by pass.

Admission of the next frame's records follows the interface manual. The frame parameters are kept in the instance
ingest from the frame's first record beat, and are carried by descriptors and the drain's tile queue from issue on.

Label-tile hand-over
--------------------

A tile's first pass usually meets its label tile still held by the drain, which is reading the tile before last.
Because the first pass writes every word without reading, it follows the drain word by word instead of waiting for the
release.

For each label tile the upsampler counts the tiles started on it and not yet released by the drain, at most two. A
descriptor that starts a tile with passes is taken when its label tile holds at most one tile. A descriptor of a tile
that no box meets is taken only when its label tile holds none, so the drain's queue never holds more than two tiles.
While the earlier tile is still held, the first pass issues label word ``w`` only when the drain has passed word ``w``
of it (read it, or counted it for a tile that no box meets). The drain reports its head tile's label tile and its read
pointer, decoded from registers, so the condition is that the drain is on that label tile with its pointer above ``w``,
or that its release is arriving. Otherwise the issue stage holds the word and a bubble runs down the upsampler. The
arbiter writes a word exactly ten cycles after the drain has passed it when the pass follows closely, and a pass's later
words are written in order behind it.

Two facts make the drain's pointer unambiguous. While a first pass waits, the only tile that the drain can hold at its
head on that label tile is the earlier one, because the tile being assembled is handed over only after its last pass.
The pointer never exceeds 127, so word 127 always waits for the release, and the tile is handed to the drain only after
the earlier one has gone, which keeps the drain's queue at two. A permission seen late is harmless, because the drain
only moves forward.

When ``label_ready`` stalls the drain, the first pass stops at the drain's pointer and resumes with it. Later passes of
the tile start only after the first pass has issued word 127, by which time the drain has finished the earlier tile, so
their reads never meet the drain's reads on the label tile's ID macro. A core reset clears the counts with the drain's
queue.

A first pass that follows a tile that no box meets still waits for the drain's pointer, although nothing is read, and a
tile that no box meets waits for its label tile to be empty. The window buffer, which holds two windows, adds a longer
wait. The window of the tile after one that no box meets starts to load only when the last pass before has read its
own window, and then takes about 102 cycles to arrive and be swapped in. At 32 lanes that pass reads its window until
about 100 cycles after issue, so at full rate the next pass is issued 204 cycles after it instead of 128, or 76 cycles
late. Earlier passes of the tile before take up part of this in the label writes, which pause by 50 to 76 cycles. At
16 lanes the reads end about 200 cycles after issue, and the next pass is issued after 302 cycles instead of 200, 102
cycles late. Each further tile that no box meets in a row adds the 102 cycles of its own window. A tile that no box
meets also drains for 128 cycles, so where such tiles follow each other or alternate with tiles of one pass, the drain
falls behind and the first pass waits for it instead, by up to 128 cycles for each such tile. At 32 lanes the label
port idles for at most 8 cycles of any such pause.

Memories
--------

========================= ==================== ===== ======================================================
Memory                    Macro                Count Contents
========================= ==================== ===== ======================================================
coefficients              fakeram7_64x256      1     one word a record, byte ``k`` is the coefficient of plane ``k``
box, class, score         fakeregfile_64x64    1     one word a record, the fifth beat's bits 56:0 (release 1.1: below)
prototype windows         fakeram7_64x256      4     two windows, a low (planes 0-15) and a high (16-31) macro each
label tiles               fakeregfile_128x64   4     two tiles, an ID and a probability macro each
========================= ==================== ===== ======================================================

A window word ``w`` holds pixels ``2w`` and ``2w+1`` (raster index in the window), 50 words. The low macro's word is
planes 0 to 15 of pixel ``2w`` in bits 127:0 and of pixel ``2w+1`` in bits 255:128, and the high macro likewise for planes 16
to 31. The macros have no write mask, so the ingest holds the even pixel until the odd one arrives and writes both macros
at once. Label word ``4*y+j`` holds pixels ``8*j`` to ``8*j+7`` of row ``y``, byte ``i`` for pixel ``8*j+i``.

Every read of a macro goes into a register with no logic in between. The label macros need no clearing after reset,
because the first pass of a tile writes every word and a tile with no pass drains zeros without reading.

Each macro has its own simulation model in ``rtl/models``, with the pins of the kit's LEF, because the kit ships stubs or
models with other ports. A write and a read of one register-file word in one cycle do not occur (interface manual,
Ordering and shared resources), and the models flag it.

Clocks and resets
-----------------

========== ============ ========== ==========
Clock      Port         Functional Scan shift
========== ============ ========== ==========
core       ``clk``      889 ps     10 ns
ring       ``ring_clk`` 5 ns       10 ns
========== ============ ========== ==========

The clocks are asynchronous. Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes.

Each reset pin goes through a two-stage ``mae_sync`` in its own domain, then through one register in the top and one in
each unit, and is used as a synchronous reset. Each pin also goes through a ``mae_sync`` in the other domain. The ends of
the configuration crossing are reset by their own domain's reset or the other domain's reset seen through that
synchronizer, so a reset of either domain clears that handshake on both sides. The minimum reset lengths in the
interface manual make sure that the other side is reset before the first side leaves reset. The ring end then sends the
committed set again. It counts a transfer as a commit for ``PENDING`` only while the transfer is open, because a core
reset returns the acknowledge to 0, which the ring end would otherwise read as the commit's transfer reopened.

Both ends of the status crossing are reset by the core reset alone, the ring end by ``ring_core_rst``, which the top
takes from the core pin's ``ring_clk`` synchronizer. A ring reset therefore leaves the status handshake running and
``STATUS`` following the core. The core end sends a snapshot whenever the last one has been acknowledged and the status
differs from it, and once unasked after its reset. The held snapshot changes only with a new request.

Ready and valid outputs are registers ANDed with the unit's reset register, so that no port transfers once reset has
reached the unit.

The configuration crosses from ``ring_clk`` to ``clk`` by a two-phase handshake: the ring end holds the 22-bit set
stable (30 bits from release 1.1), toggles a request, and the core end captures the set when the synchronized request
changes and toggles the acknowledge. The status crosses back the same way. Both crossings go through ``mae_sync`` (two stages), and each has a
``set_max_delay -ignore_clock_latency`` of 889 ps and a ``set_false_path -hold`` in the constraints.

Clock gating
------------

Clock gates are the kit's ICG cells behind ``mae_clock_gate``, with ``scan_en`` on the test enable. They gate the logit
array's staging and lanes, the probability banks, the upsampler, the arbiter's pipeline and the drain's data registers
when idle. The unit's reset register is ORed into every gate enable, so gated registers see the reset edges. Port
registers and the crossings stay on ungated clocks.

Scan
----

The block has full scan: sixteen chains, fifteen on ``clk`` and one on ``ring_clk``, stitched by placement after
synthesis. No chain ends on the first stage of a synchronizer. The scan ports are in the RTL, outputs held low until the
chains are stitched.

Floorplan
---------

The die is a 2:1 rectangle with the long edges north and south. Utilization is counted as OpenROAD's
``report_design_area`` counts it, standard cells, tap cells and macros over the core area, without fill or decap, and the
target is 54% on the routed database, within one point.

The ten macros take 9,138 um2: five fakeram7_64x256 of 33.25 by 46.80 um, one fakeregfile_64x64 of 8.36 by 28.00 um and
four fakeregfile_128x64 of 8.36 by 33.60 um. Synthesis gives 6,634 um2 of standard cells. Scan flops, taps, the clock
tree and repair buffers added 18% to that in the first routed run on the frozen RTL (7,832 um2 of cells and taps after
global routing, on a die of 261.36 by 130.68 um sized for 25%), so the core is sized for
``(1.18 * 6,634 + 9,138) / 0.54 = 31,400 um2``. With a 2.16 um margin and rows of 0.54 um this gives a die of 258.12 by
129.06 um (33,313 um2) and a core of 253.80 by 124.74 um. This outline was frozen with the RTL, and the flow sets it as
these figures, so that a change of the netlist cannot move it. The floorplan check holds the die and core to them.

============================ ==============================================================================
Region                       Contents
============================ ==============================================================================
north edge, west             ``proto_data`` byte 0 (west) to byte 31, then ``proto_valid``, ``proto_ready``
north edge, east             instance stream, then label stream
west, middle band            logit array in 32 byte-slice column bands of 5.66 um, ordered as the pins
west, south band             window macros: low pair under slices 0 to 15, high pair under slices 16 to 31
east                         ingest, sequencer, sigmoid, probability tile, upsampler, arbiter, drain
east, north corner           label macros in a 2 by 2 block facing the arbiter, box memory beside them
east, south corner           coefficient macro
south edge, east             ring, clocks, resets and scan ports
============================ ==============================================================================

The window macros have all their pins on one edge, with the read pins at one end. Each pair is placed R180 and MX, so
that both pin edges face one channel and the read pins face north towards the lanes. A channel is 18 um wide plus a 2 um
halo on each side, because it must carry 512 read and 256 write nets. The west region is as wide as the window macro
row and its channels, 181 um, which is wider than the prototype pins' share of the edge. The channels carry a soft
placement blockage, so that repair buffers may still go there but logic does not crowd their mouths.

The registers of the prototype path (read staging, operand, coefficient and product registers of each slice, and the
first adder level of each slice pair) are fixed in their column band before global placement. A check on any database
reports every such register outside its band.

The power grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that carry the block's supply pins. M8 and M9 are
left to the chip, and signal routing stays on M2 to M7.

Spare cells
-----------

The block carries spare cells so that a change of the kind that release 1.1 made (Release 1.1, below) can be made in the
metal layers alone. They come in three groups, one for each unit whose registers such a change touched, and each group
holds what that change needed in all: 40 scan flip-flops and 110 gates.

============ ============================== ==========================================
Group        Placed among the registers of  Flip-flops
============ ============================== ==========================================
``ring``     ``mae_ring_node``              40 on ``ring_clk``
``config``   ``mae_config_sync``            20 on ``ring_clk``, 20 on ``clk``
``ingest``   ``mae_inst_ingest``            40 on ``clk``
============ ============================== ==========================================

The flip-flops are SDFHx1, the block's scan flop. Each group's 110 gates follow the masters that synthesis uses most:
16 INVx1, 16 NOR2x1, 12 each of AO21x1, AOI21x1 and OAI21x1, 10 each of XOR2x2 and NAND2x1, 8 BUFx2, 6 AND2x2, 4 AO22x1
and 4 MAJx2. Every spare input but a flop's clock, scan enable and scan input is tied low, by one TIELOx1 for each 16
inputs, and every gate output is left open. A spare flop's clock pin is on its clock's root net, so the clock tree
balances it with the other ungated registers, and the scan chains of its clock take it by placement like any other
flop. A change that uses a spare flop moves its D from the tie to the new logic and takes its QN, which also feeds the
next scan input of its chain, to the new loads; a spare gate's inputs move from the tie to the change's nets. The set
is 150 cells and 18 tie cells a group, 75.5 um2 of cells and 2.4 um2 of ties in all, about 1% of the cell area.

The flow adds the set after global placement (``flow/spares.tcl``), in a square block around the mean place of the
group's unit registers, and detailed placement legalizes it with the rest. The cells count in the utilization as other
standard cells do. Their names begin with ``spare_`` and the group's name.

Clock tree
----------

The ``clk`` tree is built in two parts. The top is drawn from the floorplan by the flow's own script
(``flow/clock_tree.tcl``), which finds the port, registers, clock gates and macros by query. Below each tap the tree
builder builds the clusters. ``ring_clk`` keeps a tree of its own from the tree builder, beside the ring ports in the
south-east channel.

The clock enters at the south edge (x = 210.3 um), east of the window macros. A root buffer beside the port drives a
trunk to the centre of the logic band, the region above the south macro row (y = 51 to 127 um). There a buffer drives an
H: a buffer at the centre of each half drives four taps, one at the centre of each of four columns and two rows of the
band (63.4 by 37.9 um each). A ninth tap sits in the south-east channel between the window macros and the coefficient
macro, fed from the east half's position by a buffer of its own. Every register belongs to its nearest tap.

============================= ================== ================================================================
Level                         Cell               Load and placement
============================= ================== ================================================================
root                          BUFx24             beside the port; 170 um of trunk to the centre
centre                        BUFx24             at (129, 89) um; the two halves and the channel tap's buffer
half                          BUFx16f            at the centre of each half; 140 um of wire and four taps
tap                           BUFx16f            at the centre of its region; at most ten branch roots a buffer
branch root                   ICG or buffer      beside its tap; sized by the flow to balance the branches
clusters                      BUFx6f             built by the tree builder, 30 sinks within 30 um at most
============================= ================== ================================================================

Each clock gate sits at the top of its branch beside its tap. A gate whose registers lie in several regions is cloned
once for each region that holds at least 16 of them, and the rest join the nearest region that keeps a clone. The clones share the gate's
enable and test enable. The ungated registers of a region hang from driving stages beside the tap, one for each group
of at most 250 registers, in place of a gate. A region with fewer than 48 ungated registers gives them to the nearest
region that keeps a branch of its own, because a branch too small for a level of the tree builder arrives early. Every register therefore sees the same cells from the port: root, centre,
half, tap, a branch root and the tree builder's levels below it. The tree builder puts a root buffer on every net that it
is given, and the flow removes it, because the branch root already drives the net. After the tree is built, each branch
root takes the size (ICGx1 to ICGx5, or BUFx4f to BUFx24) that brings its branch's mean latency nearest its target,
in three passes, since each pass moves the slews and tap loads that the next one reads. A register branch aims at the
median of the branch means, and a branch that holds a port register at the mean over all registers, from which the
port budgets count. A register branch that its root, at every size, leaves more than 12 ps before its aim gets a BUFx2
in front of the root, as the tree builder's root buffer would have been, and two more passes follow; in the clock-tree
stage of release 1.3's placed database that buffer added 15.6 to 18.9 ps at SS, and four of the 76 branches took one.
ICGx8DC is not used, because its 5.7 fF clock pin slows every branch on its tap. No cell that
drives nothing is used for balancing.

Each macro clock pin has a buffer beside it, driven from a driving stage at its nearest tap, so the pin sees the same
number of stages as the registers that read it (runs/cts_macro_leaves.rst gives the reason in release 1.0). The macro
branches aim 20 ps ahead of the register target: the macros' view is typical only and hold into them is the thinnest
margin, while paths into them keep about 100 ps of setup slack.

The trunk and the H cross the band on M4 to M7 like every clock net. The global router does not hold every clock net
to those layers' upper end: in one run it put the trunk's 83 um horizontal leg on M4, which gave the trunk 3.26 kohm
and 30.7 fF against 2.77 kohm and 22.2 fF with that leg on M6, and the root to the centre's output took 106.4 ps against
74.6 ps on the routed database (run record *Release 1.4*). The detailed-route stage therefore draws the trunk's guides itself
(``flow/clock_trunk.tcl``): M5 up from the root, M6 across in the gcell row nearest the centre that no M6 supply strap
crosses, and M5 into the centre. M7 is not used for the vertical leg, because a VSS strap covers the gcell column
above the root. The post-route stage, which routes the whole block again, draws them again. For the figures below, the flow estimates clock
wires at M5's 19.3 ohm and 0.172 fF per um. The trunk's 170 um then have 3.3 kohm and 29 fF, so its delay is about 0.69 *
(0.5 * 3.3 kohm * 29 fF + 3.3 kohm * 2.3 fF), or 38 ps. No buffer is needed in it, because a repeater would cost about
30 ps of cell delay to save about 20 ps of wire. The half and tap nets are 140 um and 40 um at most, and each buffer on
the top drives 25 to 40 fF, where BUFx16f and BUFx24 take 35 to 50 ps at SS.

Insertion budget
~~~~~~~~~~~~~~~~

The budget is the flow's own estimate at SS after the tree is built, with the clock wires at M5's values, stage by
stage along a typical path (the clock-tree runs of release 1.2, run record *Release 1.2*).

============================== ============== =================================================================
Stage                          SS             Basis
============================== ============== =================================================================
port and root                  36 to 42 ps    the port's driving cell and BUFx24 on 31 fF of trunk
trunk and centre               86 to 97 ps    38 ps of trunk wire and BUFx24 with the trunk's slew at its input
half                           42 to 48 ps    BUFx16f on 32 to 35 fF
tap                            43 to 47 ps    BUFx16f on 15 to 40 fF
branch root                    23 to 40 ps    ICGx1 to ICGx5, or a buffer of the same delay
tree builder's levels          45 to 55 ps    one H level and the cluster buffer, or the cluster buffer alone
mean, flow estimate            316 ps         7,168 register clock pins, 284 to 338 ps
mean, extracted                about 311 ps   0.985 of the estimate, the ratio that release 1.2's first routed run gave
                                              (304.6 ps extracted against 309.2 ps estimated)
============================== ============== =================================================================

The target is a mean of at most 300 ps at SS with LVT cells on the extracted database, and this budget misses it by
about 11 ps. Release 1.1's tree had given a ratio of 0.887 between the extracted and the estimated insertion (354.0 ps
against 399.4 ps), because its many short leaf nets were estimated high; the new tree's delay sits in long top wires,
which the estimate gets right. The levels that remain to be cut are the centre's stage (86 to 97 ps with the trunk) and
the tree builder's H level in the largest branches. The skew budget
between the branch means is 30 ps at SS after balancing, which keeps the port registers within 30 ps of the mean, and
within a cluster the tree builder keeps the skew below 10 ps. At FF the same tree is about 0.6 times as slow, so the
budgets scale to about 170 ps and 20 ps.

Clock power estimate
~~~~~~~~~~~~~~~~~~~~

The estimate scales release 1.1's clock group (run record *Release 1.2*, Baseline) by release 1.2's cells. The register
and macro clock pins (1.40 mW) and the clock wires (about 1.0 mW) stay. Release 1.1's 770 BUFx12 took 3.22 mW, 4.2 uW
each on the workload; a cell of another size is scaled by its internal energy in the TT library (BUFx6f 0.53, BUFx12f
1.04, BUFx16f 1.35 times BUFx12's). The 557 cells that drive nothing (0.58 mW) go.

================================================ ========== ==========
Part                                             1.1, mW    1.2, mW
================================================ ========== ==========
tree cells and macro clock buffers               3.41       1.5 to 2.3
clock gates                                      0.02       0.1
clock inputs of tree cells and gates             0.38       0.4 to 0.5
cells that drive nothing, with their inputs      0.58       0
clock wires                                      0.98       1.0
register and macro clock pins                    1.40       1.40
clock group                                      6.78       4.4 to 5.3
================================================ ========== ==========

The low end holds with the tree builder's cells all BUFx6f, the high end with 300 of them BUFx12f. Sign-off measured
4.560 mW on release 1.2's first routed run, with the tree builder's cells all BUFx6f (run record *Release 1.2*). The goal of at most
80% of release 1.1's clock group (5.42 mW) is met at either end, and the whole block's power falls by the same 1.5 to 2.4
mW, below release 1.1's 100.5 mW. The cell area falls by about 60 um2 in the tree (release 1.1's tree and loads took
247 um2) and by what the smaller hold repair saves.

Hold repair
~~~~~~~~~~~

Sign-off times hold with 8 ps of uncertainty and 5% OCV on every cell and wire below the point where two clock paths part.
The flow repairs hold at FF on its own estimate of the wires, first after the tree and again after global routing, and a
post-route stage repairs on the extracted database what extraction moved. The repair margin above sign-off's 8 ps is set
from the measured gap between the flow's estimate and sign-off's extraction (run record *Release 1.2*), and the macros'
clock pins take an extra margin only where that gap was measured at them. Hold buffers are chosen for their delay per
area. Scan chains stay ordered by clock leaf, so that a hop between two flops crosses a leaf only where the chain must.

The post-route stage runs three rounds in functional mode, then two in shift mode. The first round repairs slew and
capacitance (5% margin), setup and hold (4 ps of hold margin) on the flow's extraction, routes the whole block again
from its global routes, with the trunk's guides drawn anew, and extracts again; the router's incremental route left
spacing markers on this block that it did not clear (run record *Release 1.3*). Each later round runs only where the
extraction before it misses timing at SS or FF or breaks a slew or capacitance limit. A broken limit is repaired with
20% margin, because a whole-block route moves wires that no repair touched: in release 1.4's second round one net that
met the 320 ps slew limit came out 5.8 ps over it (run record *Release 1.4*). Then the round takes the hold misses as
the extraction reads them, after that repair where there was one, and puts one cell in front of each endpoint, beside it, the smallest of BUFx2 and HB1xp67 to
HB4xp67 whose delay at FF covers the miss and the 4 ps margin and whose delay at SS leaves 10 ps of setup slack; then
it routes and extracts as the first round does. The timing repair command is not used for hold there, because the
nets that it tries are estimated again, and on release 1.2's release run it read the first round's misses as met and
added nothing. A hold buffer of the first round goes only where the path keeps 10 ps of setup slack, because a delay
cell that adds about 100 ps at SS can take a path with no more slack than that below zero once its net is routed (run
record *Release 1.2*, first run). The stage stops with an error if the last extraction misses functional timing or
breaks a slew or capacitance limit in either mode.

Release 1.1: minimum score
--------------------------

Release 1.1 adds the ring register ``MIN_SCORE`` (interface manual, Register ring) and is built as an ECO on release
1.0's routed database, not by a new implementation. The RTL difference is small and stays inside four units:

============================= ==========================================================================================
Unit                          Change
============================= ==========================================================================================
``mae_ring_node``             staged ``min_score`` (index 5, reset 0, read back as staged) and its committed copy
                              ``commit_min_score``, both on ``ring_clk``; a write above index 5 is ignored
``mae_config_sync``           the held set ``config_hold`` grows from 22 to 30 bits, and the core end takes
                              ``cfg_min_score`` with the other committed parameters on the same synchronized request
``mae_inst_ingest``           ``frame_min_score`` is copied on the frame's first record beat with the other frame
                              parameters; the box memory's present bit is the record's present flag ANDed with
                              ``score >= frame_min_score``
``tisza_mae``                 connections
============================= ==========================================================================================

The overlap scan and pass issue read the box memory's present bit as before, so a record that falls below the minimum
sets no hit bit, keeps its queue index, and leaves a tile that only it meets as a tile that no box meets. The test is
made when the fifth beat is written, at least four cycles after the frame parameters were copied, so it always uses the
frame's own ``MIN_SCORE``. A frame whose records all fall below gives the label map of a frame without instances, and at
``MIN_SCORE`` 0 every score passes, so the block behaves as release 1.0.

The change adds 40 flip-flops: 24 on ``ring_clk`` (staged, committed and held copies) and 16 on ``clk`` (the core's
committed copy and the frame copy). The held copy crosses like the rest of the set: it is stable while the request is
open and taken only on the synchronized request. The ECO joins each new flip-flop to a scan chain of its own clock, so
chain 15 keeps only ``ring_clk`` flops, and no new flop enters a chain between the two stages of a synchronizer.

From release 1.2 on, main's RTL, model, bench and ``design.json`` carry this change, and the ECO stage, its make
rules and release 1.1's sign-off configuration have left main. Releases 1.0 and 1.1 are rebuilt, as they were signed
off, from commit ``8f8824d``; the files named below are those of that commit.

ECO stage
~~~~~~~~~

The ECO (``eco/min_score.tcl``, ``eco/route.tcl``, ``eco/hold_wires.tcl``, ``eco/repair.tcl``, run by ``make
release-1.1-eco``) starts from release 1.0's final database as main's flow rebuilds it. It finds the registers, ports
and macro pins of the change by name and by structure, adds the new flip-flops under the names that synthesis of the
1.1 RTL gives them, and connects the gates. Each group of eight new flops joins its clock leaf and scan chain directly
behind the register that it extends (``threshold[7]``, ``commit_threshold[7]``, ``config_hold[21]``,
``cfg_threshold[7]`` and ``frame_threshold[7]``), so that chain 11 gains the 16 ``clk`` flops and chain 15 the 24
``ring_clk`` flops. The new cells start at the mean position of the cells they connect to and are legalized into free
sites with every start cell locked. No placement, clock tree or routing of the start design is rebuilt: the new nets
and the start nets whose pins changed are routed, extracted, repaired in each mode with the start cells held
unchanged, routed and extracted again, and the stage stops on any negative slack. While the router runs, every other
net keeps its wires as fixed shapes (``eco/hold_wires.tcl``), so that it routes the changed nets alone. The router
judges neither one fixed shape against another nor a fixed wire's line end, so the start nets with a shape within 0.1
um of a new cell on that cell's layers stay free, and a clean route is checked in a session of its own by the router's
checker over the new wires' box, with every wire regular: a start net that a marker names together with a new wire's
net is freed, with its wires as the router's start, and the route runs again and is checked again. A start net that a
router marker names against the new wires is freed the same way.

Release 1.1's block had no spare cells, so the change uses new cells on the base layers and rewires every layer above.
A metal-only change would have needed about 40 spare flip-flops and 110 spare gates near the ring node, the
configuration crossing and the instance ingest, already in the scan chains and on the clock tree. From release 1.5 on
the block carries such a set in each of those three places (Spare cells), so that the base layers and the placement
stay untouched by a change of this kind.

ECO estimate
~~~~~~~~~~~~

The ECO's size was estimated from the RTL difference before it was run, with the hold-repair rates of release 1.0's
routed database (2,392 hold cells for 7,293 flops: 651 on scan hops, 1,412 on functional data and logic inputs, 329 at
macro pins) and 50% margin.

========================================= ======= ===================================================================
Part                                      Cells   Basis
========================================= ======= ===================================================================
registers                                 40      the four units' new bits
next-state, decode, compare and read      108     a one-cell multiplexer (AOI22 on the flops' QN) for each bit,
                                                  two more cells for each reset bit, 13 for the ring word decode,
                                                  16 for the read reply and 9 for the score compare and present bit
hold on new scan hops                     4       45 hops at 0.09 a hop
hold on new functional inputs             9       40 flops at 0.19 a flop, one macro pin
setup and slew buffers                    10      allowance
total, and the goal with margin           171     at most 260 cells added
========================================= ======= ===================================================================

Nets to reroute are the new cells' outputs (171) and the start nets whose pins change: the ring and instance port
signals that the new logic reads (27), the register outputs that it reads (11), the reply registers' and box memory's
inputs (17), the five scan hops that are cut and the clock leaves and scan-enable nets of the new flops (10), about 65
in all. With 50% margin the goal is at most 360 nets rerouted, no start cell moved and none removed.

