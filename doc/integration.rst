Tisza-MAE integration
=====================

Tisza-MAE is hardened flat as ``tisza_mae`` on ASAP7: a block of 258.12 by 129.06 um with ten SRAM macros, a core clock
of 889 ps at SS, 0.63 V, 100 C, and a 5 ns register ring clock. Its streams enter and leave on the north edge, and the
ring, clocks, resets and scan ports on the south edge. Its supply pins are on M7, and M8 and M9 are left to the chip.
This manual gives what the chip needs to place, connect, power and time the block. Port behaviour is given in the
interface manual, and the floorplan in the specification.

Figures come from the release 1.5 run (run record *Release 1.5*: a clean clone built by ``make final views``, signed
off by ``signoff run --record`` and ``--release`` and the project's checks), whose views ``views/`` holds, unless a row
names another source.

Views
-----

``make views`` writes every view into one folder (``VIEWS_DIR``, by default ``build/views``) from the final database
of the flow (``FLOW_DIR``), together with ``MANIFEST.txt``, which lists each file with its size, SHA-256 checksum and
generator, and the commit it was built from. The LEF abstract and the two timing models are also committed in
``views/``, and sign-off fails if they differ from the ones just built. GDS, netlist and SPEF are never committed.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - File
     - Built by
     - Checked with
   * - ``tisza_mae.gds``
     - ``make final``: the routed DEF merged with the kit's cells by KLayout
     - sign-off DRC and LVS on this GDS (Open and estimated items)
   * - ``tisza_mae.lef``
     - ``flow/views.tcl``: ``write_abstract_lef -bloat_occupied_layers``
     - ``make check-lef`` (pins, supply layer, obstructions, below), sign-off ``rebuilt``
   * - ``tisza_mae_ss.lib``, ``tisza_mae_ff.lib``
     - ``flow/views.tcl``: ``write_timing_model``, one session a corner, functional mode
     - sign-off ``rebuilt`` (figures within 1% of the committed models)
   * - ``tisza_mae.v``
     - ``flow/final.tcl``: ``write_verilog``, without fill and tap cells
     - sign-off equivalence (6 of 6) and gate simulation (24 of 24), ``make check-scan-shift`` (16 chains)
   * - ``tisza_mae_ss.spef``, ``tisza_mae_tt.spef``, ``tisza_mae_ff.spef``
     - ``flow/final.tcl``: ``extract_parasitics`` with the kit's rules
     - sign-off extracts its own parasitics and does not read these. On release 1.0's run the flow's final timing on
       them was within 1 ps of sign-off's at SS and FF; not repeated since
   * - ``tisza_mae_func.sdc``, ``tisza_mae_shift.sdc``
     - ``flow/views.tcl``: ``write_sdc`` of each mode's constraints after the clock tree
     - read back on the final database and SPEF at SS on release 1.0's run, each gave the sign-off setup and hold
       slack of its mode; not repeated since
   * - ``tisza_mae_pin_order.txt``
     - ``constraints/pin_order.txt``, copied
     - ``make check-floorplan`` on the database, ``make check-lef`` on the abstract
   * - ``tisza_mae_check_slices.tcl``
     - ``flow/slice_bands.tcl`` and ``flow/check_slices.tcl``, joined
     - 0 of 1,808 registers outside their band on the final database; fails on a copy with one register moved and
       on a block placed flat, mirrored, under ``npu/mae`` with its registers moved (``make check-selftest``), and
       passes on that block once the script has placed them

The kit has one set of extraction rules, so the three SPEF files are one extraction and the corners differ only in
their Liberty. The timing models cover functional mode. They were written from constraints without
``set_driving_cell``, because ``write_timing_model`` counts the clock port's driving cell into every arc. The written
SDC names one register as the ``-reference_pin`` of every port delay, the one nearest the mean clock arrival at SS,
where ``constraints/func.sdc`` and ``constraints/shift.sdc`` choose it again at each corner.

Pins
----

Signal pins are 0.024 by 0.48 um rectangles on M5, on the M5 tracks, at the die edge. They are spread evenly over
the sections of the pin-order file, which lists each section's edge and its span as fractions of the edge from the west
end, then its pins from west to east. Prototype byte 0 (``proto_data[7:0]``) is at the west end.

======= ============ ================================================================================================
Edge    Span         Pins, west to east
======= ============ ================================================================================================
north   0 to 0.70    ``proto_data[0]`` to ``proto_data[255]``, ``proto_valid``, ``proto_ready``
north   0.70 to 1.00 ``inst_data[0]`` to ``inst_data[63]``, ``inst_last``, ``inst_valid``, ``inst_ready``,
                     ``label_data[0]`` to ``label_data[63]``, ``label_last``, ``label_valid``, ``label_ready``
south   0.72 to 0.85 ``ring_in_data[0]`` to ``[47]``, ``ring_in_valid``, ``ring_out_data[0]`` to ``[47]``,
                     ``ring_out_valid``, ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``,
                     ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
======= ============ ================================================================================================

``make check-lef`` reads the abstract and the pin-order file and fails unless every signal pin of the file is in the
abstract and on its edge, within its section and in its order, the power and ground pins are on M7 only, M1 to M7 are
obstructed, and nothing of the block is on M8 or M9. On the abstract of this run it finds 392 pins on the north edge and
135 on the south edge, and 24 shapes on M7 for each supply.

Clocks and resets
-----------------

============== ============================================ ========== ==========
Clock          Use                                          Functional Scan shift
============== ============================================ ========== ==========
``clk``        core clock                                   889 ps     10 ns
``ring_clk``   register ring clock, asynchronous to ``clk`` 5 ns       10 ns
============== ============================================ ========== ==========

============== ============================================ ===================================================
Reset          Use                                          Minimum time low
============== ============================================ ===================================================
``rst_n``      core reset, active low, asynchronous         24 ``clk`` cycles, and at least 4 ``ring_clk`` cycles
``ring_rst_n`` ring reset, active low, asynchronous         4 ``ring_clk`` cycles
============== ============================================ ===================================================

Both resets enter two-stage synchronizers in both domains, so the chip may drive them from any clock or none. The
constraints bound each reset pin to its synchronizers at 889 ps and leave out hold. Counting R0 as the first edge of
a domain's clock that samples its pin high, the core's ports open again at R5 of ``clk`` and the ring takes words
again from R3 of ``ring_clk``. The ring has no ready, so its quiet time after ``ring_rst_n`` rises
must be kept by the partner: no ring word before R4, which allows one edge for a pin sampled late. After either reset the ring sends its configuration to the core again, and
``inst_ready`` stays low at the first beat of a list until it has arrived. The interface manual (Reset) gives the
events edge by edge and what each partner sees when one domain is reset alone.

Shift mode
----------

Scan shift is entered with ``scan_en`` high. Every scan multiplexer then takes its chain input and every clock gate is
held open, and both clocks run at 10 ns from the tester. ``scan_en`` must be held low in functional mode. The chains are
stitched by placement and are described only by the netlist.

======= ============ ============== ===========================================================
Chains  Clock        Flops a chain  Ports
======= ============ ============== ===========================================================
0 to 14 ``clk``      481 or 482     ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
15      ``ring_clk`` 226            ``scan_in[15]``, ``scan_out[15]``
======= ============ ============== ===========================================================

The lengths are those of the flow's chain report, written when placement stitches the chains. The clock tree stage
reorders the flops within each chain and keeps the lengths. ``make check-scan-shift`` shifts a pattern through all 16
chains of the final netlist in simulation and prints the length of each chain, which the netlist must match.

A capture takes ``scan_en`` low for one or more clock edges, which load the functional data, and shift resumes with
``scan_en`` high. Both modes hold ``scan_en`` constant, so no constraint times it and the timing models give it no arc.
It must be stable for one shift-clock cycle before a capture edge and for one cycle before the first shift edge after
it. It may therefore change in the cycle just before each of these edges, from 1.0 ns to 4.0 ns after the rising edge
at the ``clk`` and ``ring_clk`` pins. The 1.0 ns lets the edge that ends the previous cycle reach every register first.

The enable is a buffer tree from the ``scan_en`` pin to the scan enable of every scan flop and the test enable of every
clock gate. Its worst delay at SS may be at most 5.5 ns: the 10 ns cycle less the latest change at 4.0 ns, and 0.5 ns
for the setup time of the enable pins (at most 0.12 ns at SS) and the 27 ps setup uncertainty. ``make
check-scan-enable`` times the tree at SS with ``scan_en`` released from its case analysis and fails above 5.5 ns. On
release 1.5's final database, with its extracted parasitics (run record *Release 1.5*), it gives:

============================ ===== ================ ======================== ========================
Enable pins                  Pins  Delay at SS      Change at 1.0 ns, after  Change at 4.0 ns, before
                                                    the cell's clock edge    the next edge
============================ ===== ================ ======================== ========================
scan flops on ``clk``        7,228 118 to 2,443 ps  at least 0.82 ns         at least 3.81 ns
scan flops on ``ring_clk``   226   43 to 427 ps     at least 0.95 ns         at least 5.65 ns
clock-gate test enables      64    737 to 1,803 ps  at least 1.52 ns         at least 4.38 ns
============================ ===== ================ ======================== ========================

Timing
------

The port budgets below are the delays outside the block, in both directions on every signal of an interface, ready
included. They count from the clock edge as it arrives on average at the block's registers, not from the clock pin: the
constraints take that mean arrival as the reference of every port delay, so the block's clock insertion delay cancels.
The chip must therefore clock the partner registers of these ports in step with the mean arrival inside the block, and
balance its tree to the block's ``clk`` pin by the insertion delay that the timing models give for it
(``min_clock_tree_path`` and ``max_clock_tree_path``).

================ =================================================================== ============ =================
Interface        Ports                                                               Clock        Outside the block
================ =================================================================== ============ =================
prototype stream ``proto_valid``, ``proto_data``, ``proto_ready``                    ``clk``      400 ps
instance stream  ``inst_valid``, ``inst_data``, ``inst_last``, ``inst_ready``        ``clk``      355 ps
label stream     ``label_valid``, ``label_data``, ``label_last``, ``label_ready``    ``clk``      445 ps
register ring    ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,            ``ring_clk`` 2.0 ns
                 ``ring_out_data``
shift mode       ``scan_in``, ``scan_out`` and every port above                      both         4.0 ns
================ =================================================================== ============ =================

Every port register is on an ungated clock leaf. Setup uncertainty is 27 ps and hold uncertainty 8 ps, with 5% OCV on
cells and nets.

================================================ ==========================================================
Clock tree of ``clk`` at SS                      Figure
================================================ ==========================================================
insertion delay, mean at the registers           280.3 ps (limit 300 ps)
spread over the 7,228 register clock pins        253.5 to 302.3 ps
port registers from the mean arrival             all 693 within 30 ps: 259.3 to 291.6 ps
================================================ ==========================================================

===== ====== ============ ============
Mode  Corner Setup (ps)   Hold (ps)
===== ====== ============ ============
func  SS     +38.8        +18.1
func  TT     +156.0       +9.5
func  FF     +209.5       +3.8
shift SS     +535.2       +11.6
shift TT     +619.0       +9.5
shift FF     +665.5       +3.8
===== ====== ============ ============

The macros have a typical view only. Their timing arcs carry twice the cell derate (10% early and late), and every
slack on a path through a macro is an estimate.

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are vertical M7 straps of 0.544 um, 24 of each on a 10.8 um pitch, running
from y 2.151 um to 126.909 um (``VDD``) and 127.017 um (``VSS``). The chip's grid on M8 and M9 connects to them through V7. Inside,
the block has M1 and M2 rails and M5 and M6 straps under its M7 straps.

The static IR drop limit is 3% a rail for the chip and the block together, because the drops add. The block's own
share was analysed with ideal supplies on its M7 pins, at the workload's power and 3 mW for each macro, and the
remainder is left for the chip's grid down to those pins.

====== ============================ ============================
Rail   Drop in the block            Left to the chip's grid
====== ============================ ============================
VDD    8.37 mV (1.20%)              1.80% (12.6 mV)
VSS    4.61 mV (0.66%)              2.34% (16.4 mV)
====== ============================ ============================

The percentages are of the 0.7 V typical supply.

Power on the workload (8 instances over 16 tiles, functional mode, TT) is 98.3 mW, of which 76.8 mW is the macros',
taken as 3 mW each plus their Liberty figures.

Placement and routing
---------------------

The abstract obstructs M1 to M7 over the whole outline except strips of 0.325 um at the west and east edges, so the
chip routes nothing across the block below M8. Inside the block, signals are routed on M2 to M7 and the clock on M4 to
M7. The chip reaches the pins on M5 from outside the outline. The core is inset 2.16 um from the die edge, and the
macros keep a 2 um halo inside the block. M8 and M9 are free over the whole block for the chip's supply grid.

The kit has no antenna rules, so sign-off's antenna check is not applicable and the abstract carries no antenna data
for its pins. A chip flow that checks antennas can judge nothing at the block's pins.

Byte slices
-----------

The registers of the prototype path (read staging, coefficient, operand and product registers of each slice, and the
first adder level of each slice pair) must lie in their byte slice's column band. The 32 bands divide the span of the
four window macros, with slice 0 under the low macro pair, and run from the macros' read-pin side to the edge of the
core (or of the block's cells, inside a larger design). When the block is placed flat in a larger floorplan, the
script places these registers in the new database before global placement and then checks them:

.. code-block:: sh

   SLICE_DB=chip.odb SLICE_PATH=npu/mae SLICE_OUT=chip_slices.odb SLICE_REPORT=slices.rpt \
     openroad -exit -no_splash -no_init tisza_mae_check_slices.tcl

``SLICE_PATH`` is the block's instance path, empty for the block alone. With ``SLICE_OUT`` the script fixes every
register (FIRM) in rows of its band, away from other cells and macros, checks, and writes the output database only if
every register is inside its band. Without ``SLICE_OUT`` it only checks, which is how it is run after placement and
routing. It finds the block's macros and registers by name under the path and reads the orientation from the window
macros, so a block mirrored or flipped is handled the same way. It fails on any register outside its band, listing
each with its band and position, and on a path or database that it cannot read. The script may also be sourced in a
session that holds the database.

Spare cells
-----------

From release 1.5 on, the block carries spare cells for a change inside it that leaves the base layers alone
(specification, Spare cells): three groups of 40 scan flops (SDFHx1) and 110 gates, each among the registers of the
unit where a register change lands, with 18 TIELOx1 cells a group that tie the spare inputs low. On the final database
of the release 1.5 run:

=========== ================================= ============================ ===================================
Group       Among the registers of            Flops                        Cell origins, um
=========== ================================= ============================ ===================================
``ring``    the ring node                     40 on ``ring_clk``           x 190.3 to 203.8, y 7.3 to 11.6
``config``  the configuration crossing        20 on ``ring_clk``, 20 on    x 192.1 to 205.6, y 17.3 to 21.6
                                              ``clk``
``ingest``  the instance ingest               40 on ``clk``                x 201.5 to 215.1, y 42.9 to 47.0
=========== ================================= ============================ ===================================

A spare flop is named ``spare_GROUP_flop_CLOCK_N``, a gate ``spare_GROUP_MASTER_N`` (``spare_ring_nor2x1_3``) and a
tie ``spare_GROUP_tie_N``. The flops sit in the scan chains and on the clock tree of their clock, with D tied low and
QN driving the next scan input of their chain; the gates' outputs are open. A change that uses them moves inputs from
the ties to its nets and takes outputs to its loads, in the metal layers; a spare flop keeps its clock, scan enable and
chain. ``make check-spares CHECK_DB=...`` checks the set on a database: the count by group, clock and master, every
cell within 20 um of the mean place of its unit's registers, the flops' clocks and chains and the ties, and it counts
the spares that a change has taken as used. The 120 spare flops load the clock trees like other registers; their clock
pins are part of the clock power below.

Release 1.1
-----------

Release 1.1 adds the ring register ``MIN_SCORE`` (index 5, RW, reset 0, bits 7:0), staged and committed with the other
frame parameters. A present record whose score is below the frame's ``MIN_SCORE`` makes no pass and keeps its instance
ID (interface manual, Instance stream and Register ring). Left at 0, the block behaves as release 1.0, and release 1.0
ignores a write to index 5, so software can set the register without asking which release it talks to.

Release 1.1 is an ECO on release 1.0's routed database (specification, Release 1.1: minimum score). The outline, the
pins and their order, the supply grid and the place of every cell of release 1.0 are unchanged, and the sign-off
``frozen`` check holds them. At commit ``8f8824d`` its views are built by ``make release-1.1-views`` into
``build/release_1_1/views`` with their own manifest, and its LEF abstract and timing models are committed in
``views/release_1_1/``. From release 1.2 on, main carries release 1.1's function, and ``views/`` holds the abstract
and models of the release that main builds.

======================================= ================================================================================
View                                    Change from release 1.0
======================================= ================================================================================
LEF abstract                            the same pins, size and layers; the obstruction rectangles start at the west
                                        edge (x = 0) instead of 0.325 um inside it, so the west strip is closed too
timing models                           the ring and instance ports reach the new registers, so their arcs and the
                                        ``ring_out_data`` read path change
netlist, SPEF, GDS                      the ECO's 40 flip-flops, 108 gates and 4 hold buffers, and the nets it routed
SDC                                     the same constraints; the ``-reference_pin`` of the port delays is another
                                        register, the one now nearest the mean clock arrival
pin order, slice script                 unchanged
======================================= ================================================================================

Release 1.2
-----------

Release 1.2 keeps release 1.1's function, ports, pins and their order, outline, floorplan and supply grid, and replaces
the ``clk`` tree and the hold repair (specification, Clock tree). For the chip, the change is in the clock insertion
delay: release 1.2's tree is shorter, so the ``min_clock_tree_path`` and ``max_clock_tree_path`` figures of its timing
models fall with it. The port budgets still count from the mean clock arrival inside the block, so they do not
change, but a chip tree balanced to release 1.1's models would clock the block's partners late by the difference. The
chip's tree must be balanced to release 1.2's models, which ``views/`` holds (release 1.1's stay at ``8f8824d``
under ``views/release_1_1/``). The ``clk`` pin's clock-tree arcs of the two releases' models (``write_timing_model``
on each release's final database, rise and fall):

=============================== ======================= =======================
Arc                             Release 1.1, ps         Release 1.2, ps
=============================== ======================= =======================
SS ``min_clock_tree_path``      266.9 / 295.4           239.5 / 254.1
SS ``max_clock_tree_path``      338.4 / 374.0           320.1 / 336.3
FF ``min_clock_tree_path``      168.9 / 175.5           160.6 / 171.1
FF ``max_clock_tree_path``      218.2 / 228.3           214.3 / 229.1
=============================== ======================= =======================

At the ports nothing else changed: the LEF has the same 529 pins, shapes, size and layers (its obstruction rectangles
start at x = 0.325 um, as in release 1.0), and the ``clk`` pin's capacitance in the models falls from 14.9 fF to 2.7 fF
at SS, since the pin now drives one BUFx24 (run record *Release 1.2*, release run).

Release 1.3
-----------

Release 1.3 keeps release 1.2's ports, pins and their order, outline, floorplan, supply grid and clock-tree design, and
repairs three faults of the RTL. A core reset no longer shows ``PENDING`` for a read or two, and a ring reset leaves
``STATUS.READY``, ``BUSY`` and ``FRAMES`` following the core, so that the reads around it return the core's values
(interface manual, Status and Reset). The third repair concerns a build with 16 multiplier lanes only, and the block
is built with 32. Software written to the interface manual needs no change.

The block is laid out anew, so every view changes. The chip's tree must be balanced to release 1.3's models, whose
``clk`` clock-tree arcs are about 14 ps shorter than release 1.2's (``write_timing_model`` on each release's final
database, rise and fall):

=============================== ======================= =======================
Arc                             Release 1.2, ps         Release 1.3, ps
=============================== ======================= =======================
SS ``min_clock_tree_path``      239.5 / 254.1           225.0 / 238.5
SS ``max_clock_tree_path``      320.1 / 336.3           306.7 / 320.4
FF ``min_clock_tree_path``      160.6 / 171.1           150.7 / 159.7
FF ``max_clock_tree_path``      214.3 / 229.1           207.0 / 221.0
=============================== ======================= =======================

The scan chains hold one more ``ring_clk`` flop (Shift mode). The LEF keeps the same 529 pins, shapes, size and
layers, and the file equals release 1.2's (run record *Release 1.3*, release run).

Release 1.4
-----------

Release 1.4 keeps release 1.3's RTL, ports, pins and their order, outline, floorplan and supply grid, and changes the
``clk`` tree so that every port register arrives within 30 ps of the mean: a branch that balancing leaves more than
12 ps early gets a buffer in front of its root, and the trunk from the root to the centre is routed on M5 and M6
(specification, Clock tree). Software and the port budgets need no change.

The block is laid out anew, so every view changes. The chip's tree must be balanced to release 1.4's models. Their
shortest ``clk`` clock-tree arcs are 8 to 18 ps longer than release 1.3's and the longest up to 2.4 ps shorter, because
the early branches no longer arrive early (``write_timing_model`` on each release's final database, rise and fall):

=============================== ======================= =======================
Arc                             Release 1.3, ps         Release 1.4, ps
=============================== ======================= =======================
SS ``min_clock_tree_path``      225.0 / 238.5           239.4 / 256.3
SS ``max_clock_tree_path``      306.7 / 320.4           304.3 / 319.5
FF ``min_clock_tree_path``      150.7 / 159.7           158.8 / 167.4
FF ``max_clock_tree_path``      207.0 / 221.0           205.1 / 218.8
=============================== ======================= =======================

The scan chains keep their lengths (Shift mode). The LEF keeps the same 529 pins, shapes, size and layers, and the file
equals release 1.3's (run record *Release 1.4*).

Release 1.5
-----------

Release 1.5 keeps release 1.4's RTL, ports, pins and their order, outline, floorplan, supply grid, clock tree and
flow, and adds the spare set (Spare cells). Software and the port budgets need no change.

The block is laid out anew, so every view but the LEF changes; the LEF abstract equals release 1.4's (run record
*Release 1.5*). The chains grow by the spare flops (Shift mode). The chip's tree must be balanced to release 1.5's
models, whose ``clk`` clock-tree arcs are 2 to 8 ps shorter than release 1.4's (``write_timing_model`` on each
release's final database, rise and fall):

=============================== ======================= =======================
Arc                             Release 1.4, ps         Release 1.5, ps
=============================== ======================= =======================
SS ``min_clock_tree_path``      239.4 / 256.3           236.3 / 251.9
SS ``max_clock_tree_path``      304.3 / 319.5           297.4 / 311.7
FF ``min_clock_tree_path``      158.8 / 167.4           156.8 / 165.6
FF ``max_clock_tree_path``      205.1 / 218.8           198.2 / 210.8
=============================== ======================= =======================

Open and estimated items
------------------------

* The macros' timing is typical only (Timing), and their power is the 3 mW each that the limits assume, so the power
  and IR-drop figures rest on that estimate.
* The GDS holds the macros as empty cells, because the kit has no layout for them. DRC ran its deck on 68 of the die's
  338 windows and found 0 violations in the judged rules, with 28,765 markers in rules that stock blocks also break.
  LVS (7 of 7) traced metal and vias to the cells' pins, because the kit has no device deck.
* The timing models were compared only with the committed ones, not with flat timing of the netlist in a chip.
* No scan chain description beyond the netlist is handed off.
* A chip grid on M8 and M9 dropping onto the abstract's M7 pins, and chip rows abutting the outline, were not tried.
