Release 1.2: clock tree and hold repair
=======================================

Release 1.2 implements release 1.1's function anew with the same outline, pins, floorplan, macro placement, slice bands
and power grid, a designed clock tree (specification, Clock tree) and a hold repair sized to sign-off. This record
holds the baseline measured on the signed-off databases of releases 1.0 and 1.1, the estimate that sets release 1.2's
goals, and the runs.

Baseline
--------

The baseline was measured on the final databases of the clean clone that signed off both releases at ``8f8824d``
(release 1.0 rebuilt from ``c5ec114``, release 1.1 by its ECO), each with its own extraction, and on sign-off's report
of ``signoff run signoff/tisza_mae_1_1.toml --release`` at ``8f8824d``.

Power by group, from sign-off (TT, the workload's activity, release 1.1):

==================================== ==========
Group                                mW
==================================== ==========
clock (``clock_power_mw``)           6.780
sequential                           8.169
combinational                        8.736
macros                               76.839
whole block (``power_mw``)           100.525
of it leakage                        1.351
==================================== ==========

``make report-clock-power`` (``scripts/report_clock_power.tcl``) times the same database at TT with sign-off's
activity file and splits the clock group by what its power is spent on. The switching power of a net is shared between
its wire and its pins by capacitance. Its totals are 6.7800 mW for release 1.1 and 6.7719 mW for release 1.0, against
sign-off's 6.779984 and 6.771917 mW, and it fails on an activity file that leaves clock pins without activity
(``tests/cases/clock_power_truncated_activity.tcl``, seen to fail: 9,561 of 9,561 pins unannotated).

================================================ ====== ========== ==========
Part of the clock group                          Count  1.0, mW    1.1, mW
================================================ ====== ========== ==========
tree buffers (BUFx12), internal and leakage      770    3.218      3.217
macro clock taps and buffers (BUFx12)            30     0.197      0.197
clock gates (ICGx1)                              28     0.018      0.018
clock wires                                      828    0.980      0.984
register clock pins                              7,333  1.183      1.188
macro clock pins                                 15     0.207      0.207
clock inputs of tree cells and gates             825    0.385      0.385
cells that drive nothing, their own power        557    0.205      0.205
cells that drive nothing, their clock inputs     557    0.379      0.379
total                                            1,385  6.772      6.780
================================================ ====== ========== ==========

By part of the tree, release 1.1's 473 cells ahead of the gates (with 2,116 register and 15 macro clock pins) take
3.684 mW, the 28 gates 0.022 mW and the 884 cells behind them (5,217 registers) 3.074 mW. The gated branches are busy
on the workload, so gating saves little of the tree's power, and the tree's own cells take half of the group.

``make report-clock-tree`` on the same databases gives the ``clk`` tree at SS and FF with extraction. The two releases'
trees are the same but for release 1.1's 16 more ungated registers.

================================================ ============================================================
Figure                                           Release 1.1
================================================ ============================================================
cells that drive a load, by level 1 to 11        2, 3, 4, 6, 9, 11, 43, 206, 284, 83, 160: 811 cells, 190.0 um2
cells that drive nothing                         542 on ``clk`` (56.7 um2, INVx1 to INVx6, CKINVDC, 3 BUFx12), 15 on ``ring_clk``
clock gates                                      28 ICGx1 at levels 4 to 9
cells from the port to a register                gated 8 to 11 (median 9), ungated 9
insertion at SS, registers                       354.0 ps mean, 332.3 to 380.6 ps
insertion at SS, macro clock pins                332.1 ps mean, 320.8 to 353.0 ps
insertion at FF, registers                       209.8 ps mean, 196.7 to 231.0 ps
skew between leaf means, SS and FF               47.6 ps and 33.6 ps over 640 leaf nets
``ring_clk``                                     32 cells, 165 registers at 82.6 ps mean (SS)
================================================ ============================================================

The project checks that release 1.2 adds were run on release 1.1's database and fail on it, as they must: ``make
check-clock-loads`` (557 of 1,385 clock-tree cells drive nothing) and ``make check-clock-insertion`` (354.0 ps at SS,
over the 300 ps limit). Each also fails on its own case (``tests/cases/clock_tree_faults.tcl``).

``make report-hold-causes`` (``scripts/report_hold_causes.tcl``) takes a sample of 242 of release 1.1's 2,396 hold cells,
every Nth by name within each end kind, times the worst hold path through each at FF with the extraction (in shift mode
for scan-input ends), and splits the delay that the path needed from the repair into leaf skew (nominal capture minus
launch clock delay below the common pin), OCV (what the derates add on both clocks after CRPR and take from the data
path), the repair margin above sign-off's 8 ps (12 ps, 32 ps at macro clock pins, 30 ps from ``scan_in`` in shift mode)
and the intrinsic rest (library hold time and the 8 ps against the nominal data path). The parts add up to the need on
every path, and the script stops if one does not.

==================== ======= ========= ======= ========== ========= ========= ========== ==========
End kind             Cells   Need, ns  Skew    OCV clock  OCV data  Margin    Intrinsic  Need, ps
==================== ======= ========= ======= ========== ========= ========= ========== ==========
scan input (SI)      651     8.5       44%     102%       13%       94%       -153%      13.1
macro pin            329     8.9       -11%    26%        6%        70%       10%        26.9
flop D               124     2.4       60%     70%        5%        40%       -75%       19.4
logic gate           1,292   17.2      17%     78%        17%       130%      -142%      13.3
all                  2,396   36.9      19%     70%        13%       101%      -104%      15.4
==================== ======= ========= ======= ========== ========= ========= ========== ==========

The last column is the mean need of a sampled path.

A hold cell gives about 36 ps at FF, while the average path needed 15.4 ps, so most paths took one whole cell for a
fraction of its delay: the 2,396 cells supply 85.9 ns against a need of 36.9 ns, which 1,030 cells of the mean delay
would cover. The data paths' own delay cancels about as much as the margin adds, and what is left is the margin and
the clock OCV. The OCV is about 20.6 ps on paths whose clocks part at the ``clk`` port (64 of the 242) or that start at
an input port (61), whose input delay is referenced to a register and earns no CRPR, and 6.7 ps where the clocks part
deeper in the tree. Every scan-input cell sits on a hop between two clock leaves (629) or at a chain head (22).

The same paths timed on placement estimates, the parasitics that the clock-tree stage repairs on, read the hold slack
above the extraction by 0.4 ps at the median and 7.3 ps at the 95th percentile (14.6 ps at most) into flops and gates,
and by -2.9 ps at the median and 15.8 ps at the 95th percentile (28.2 ps at most) into the macros. The hold cells that
each change alone would have saved, counted in whole cells of each path's mean cell delay on the repair's own view:

================================================== ======= =======
Change                                             Cells   Saved
================================================== ======= =======
as built                                           2,396   0
leaf skew halved                                   2,181   215
clock OCV halved (clocks parting deeper)           1,920   476
repair margin from 12 ps to none                   1,395   1,001
no 20 ps extra at the macro clock pins             1,880   516
both margins removed                               1,040   1,356
================================================== ======= =======

Only the margins, and the OCV of the deep tree, are worth a large share of the cells. The margins cannot go entirely
while repair works on placement estimates, since the estimate's error reaches 14.6 ps into flops and 28.2 ps into the
macros. Release 1.2 therefore repairs with 4 ps above sign-off's 8 ps at the clock-tree and global-route stages (the
95th percentile of the error less what the later repairs on routed parasitics take), 10 ps more at the macro clock
pins, and 22 ps more at the chain heads in shift mode (the worst gap that release 1.0's routed database showed there,
26 ps less the 4 ps margin), and the post-route stage repairs on the extraction.

``make report-hold-cells`` now fails above release 1.2's limit of 1,198 cells: on release 1.1's final database it
reports 2,396, and on its own case (``tests/cases/hold_cells_over_limit.tcl``, 1,199 cells) it fails as well.

Clock tree and global route
---------------------------

The first clock-tree runs (``flow/clock_tree.tcl`` and ``flow/cts.tcl``, on the placement that CI builds from
``ab9ebed``) were judged at the clock-tree stage and at global routing, before any detailed route.

The tree builder puts at most 15 sinks on a leaf of its H and clusters only nets of 200 sinks or more, so branches of
160 registers or fewer got a leaf buffer for every 8 to 10 registers. It also puts a root buffer on every net that it
is given; the flow removes those, since the branch root drives the net. A first full run balanced the branch roots to
the 30th percentile of the branch means and kept branches of up to 160 registers. It failed the functional check after
the shift-mode repair at global routing (-79.8 ps at SS): the late ``label_drain`` registers needed shift hold from the
``label_ready`` port, and the HB4xp67 cells that the repair put on that port and on the registers' D pins sat on a
functional path with 445 ps of input delay. Its instances and their output nets also shared names, which the netlist
reader of sign-off's equivalence refused. The run kept here balances to the median of the branch means, keeps
branches of up to 250 registers, and names each output net after its cell with ``_net`` appended.

======================================== ================================= =================================
Figure                                   Release 1.1 (final database)      Release 1.2, first run
======================================== ================================= =================================
``clk`` tree cells                       1,353, 542 of them driving        829, none driving nothing
                                         nothing
clock gates                              28 ICGx1                          71 (28 gates and 43 clones)
mean insertion at SS, flow's estimate    399.4 ps at the tree stage        309.2 ps (270.6 to 332.1 ps)
branch means after balancing             (no branches)                     272.6 to 322.2 ps, median 307.0 ps
port registers from the mean             25.8 ps                           24.3 ps
scan hops between leaves                 1,109                             1,065 of 4,213 before ordering
hold cells after the tree                2,266 (release 1.0)               1,088
hold cells after global routing          2,392 (release 1.0, final)        1,212: 1,056 at a logic gate,
                                                                           107 at a D, 42 at a scan input,
                                                                           7 at a macro pin
functional setup at SS, global route     +2.8 ps (release 1.0)             +1.5 ps
cell area after global routing           7,832 um2 with taps (1.0)         7,655 um2
overflow                                 0                                 0
======================================== ================================= =================================

The tree builder's cells are all BUFx6f (727), and the top takes 5 BUFx24, 16 BUFx16f and 20 BUFx12f. Sign-off's
equivalence passes on the clock-tree stage's netlist with its 43 cloned gates (``signoff run signoff/tisza_mae.toml
--only equiv -D stage=4_cts``).

The scan-input and macro-pin hold cells fell from 651 and 329 to 42 and 7: chains now run from their latest leaf to
their earliest, and the macro clock pins hang as deep as the registers that read them. The hold cells that remain are
mostly at logic gates. The branch means still spread by about 50 ps, because the largest branches get a level of the
tree builder's H more than the smallest, which no root size makes up. That spread is what the setup margin pays for
on paths from a late branch to an early one.

A second clock-tree attempt (not yet the flow on main) sizes the branch roots three times, among ICGx1 to ICGx5 and
BUFx4f to BUFx24, leaving out ICGx8DC, whose 5.7 fF clock pin slowed every branch on its tap (tap buffers driving 44 fF
took 66 ps in the first run). It gives a region with fewer than 48 ungated registers to the nearest region with a
branch of its own, because such a branch has no level of the tree builder and arrived 27 ps ahead of the mean, aims the
branches that hold port registers at the register mean, and clocks the macros 20 ps ahead of the register target. At
the clock-tree stage it gives:

======================================== ================================= =================================
Figure at the clock-tree stage           First run (on main)               Second attempt
======================================== ================================= =================================
functional setup at SS, estimate         +1.7 ps                           +24.4 ps
hold cells added                         1,088                             885
mean insertion at SS, estimate           309.2 ps                          315.5 ps (284.5 to 338.2 ps)
port registers from the mean             24.3 ps                           18.1 ps
======================================== ================================= =================================

The setup gain comes from the narrower spread of the branch means at the top of the distribution: the first run's
worst path ran from a register on a branch at 372 ps (with OCV) to one at 292 ps.

Through global routing the second attempt kept its advantage in hold cells and lost its setup margin to one clock
gate's enable:

======================================== ================================= =================================
Figure after global routing              First run (on main)               Second attempt
======================================== ================================= =================================
hold cells                               1,212                             1,070: 912 at a logic gate, 101 at a
                                                                           D, 57 at a scan input, none at a
                                                                           macro pin
functional setup at SS                   +1.5 ps                           +1.9 ps
functional hold at FF                    +4.0 ps                           +4.0 ps
overflow                                 0                                 0
======================================== ================================= =================================

The second attempt's worst setup path is the clock-gating check at a clone of ``upsampler.lanes_gate`` beside tap 6
(review row C6): from ``label_arbiter.rst_q`` through the reset's placement buffers (BUFx2 and BUFx3 with fanouts of
17 to 34 and slews of 116 to 168 ps), an AND4 and three wire buffers to the clone's enable, 708 ps, against a clone
clock at 221 ps and a launch at 355 ps, with the ICGx5's 44.9 ps setup time. Repair at global routing works only on
negative slack, so it left the path at +1.9 ps.

Detailed route of the first run
-------------------------------

The first run's global route (flow of ``6704d54``) was routed in 5,836 s at 8 threads (23.0 GB at most) with no router
violation. Sign-off's timing, clocks and power were run on the routed database before the post-route repair
(``signoff run signoff/tisza_mae.toml --only slack,clocks,power,goals -D stage=5_2_route``):

================================ =========================== ===========================
Figure                           Release 1.1 (sign-off)      Release 1.2 first run, routed
================================ =========================== ===========================
``clock_power_mw``               6.780                       4.560 (67.3%)
``power_mw``                     100.525                     98.380
sequential, combinational, mW    8.169, 8.736                8.255, 8.728
macros, mW                       76.839                      76.838
leakage, mW                      1.351                       1.349
mean ``clk`` arrival, SS / FF    354.0 / 209.8 ps            304.6 / 206.3 ps
setup, func, SS / TT / FF        +5.8 / +104.0 / +155.4 ps   +26.2 / +141.5 / +188.2 ps
setup, shift, SS                 +456.4 ps                   +503.4 ps
hold, both modes, SS / TT / FF   +24.0 / +14.1 / +7.0 ps     +14.7 / +1.2 / -9.7 ps (8 endpoints at FF)
sign-off ``clocks``              pass                        pass (16 of 16)
================================ =========================== ===========================

``make report-clock-power`` on the routed database with sign-off's activity file of this run splits the clock group
(4.5596 mW, equal to sign-off's figure):

================================================ ========== ==========
Part of the clock group                          1.1, mW    1.2, mW
================================================ ========== ==========
tree cells and macro clock buffers               3.414      1.734 (775 cells, 727 of them BUFx6f)
clock gates                                      0.018      0.102 (71)
clock inputs of tree cells and gates             0.385      0.474
cells that drive nothing, with their inputs      0.584      0
clock wires                                      0.984      0.855
register and macro clock pins                    1.395      1.395
total                                            6.780      4.560
================================================ ========== ==========

The clock group falls by 2.22 mW, more than the estimate's middle, and the block by 2.15 mW. Setup gains 20 ps at SS,
because the tree is shorter and OCV on it smaller. The hold misses at FF, 8 endpoints and 42 ps in all (worst
``proto_ingest.head_data[185]`` to ``even_data[185]``), are the post-route repair's work. On the flow's own extraction
the routed database has 1,212 hold cells and a mean insertion of 304.6 ps at SS, 0.985 of the flow's estimate at the
clock-tree stage, not the 0.887 that release 1.1's tree gave: the top's long wires on the trunk and H are estimated
well, while the old tree's many short leaf nets were estimated high. The 300 ps target is therefore missed by 4.6 ps,
and two port registers (``proto_ingest.head_data``, on the small ungated branch at tap 2) arrive 31.6 ps ahead of the
mean (``make check-clock`` on the route's extraction), which the second attempt's rule for small ungated regions
removes.

A third variant took BUFx24 for the halves and taps in place of BUFx16f, to shorten the top. At the clock-tree stage it
was slower (balance target 319.1 ps against 312.7 ps, branch means 292.6 to 341.7 ps), because BUFx24's own delay at
the 20 to 40 fF that these cells drive is above BUFx16f's (37.9 against 33.7 ps at 20 fF at SS), and it was stopped
there.

``make check-selftest`` on release 1.2's databases (``CLOCK_DB`` the first run's clock-tree stage, the clock-power
case on its routed database and sign-off's activity file of that run) passed: every project check, the three new
clock-tree and hold checks among them, failed on its own bad input.

Post-route repair in two rounds
-------------------------------

On the first run's repaired database (``5_3_eco_func``, its own extraction), ``report_checks`` at SS reads the one
setup miss, ``upsampler.issue_desc[5]`` at -1.8 ps, through ``hold6147``, an HB4xp67 that the repair put on the path
and that adds 103.3 ps at SS; the next endpoint has +25.1 ps. The hold miss at FF, ``inst_ingest.beat_data_q[51]`` at
-2.6 ps, is a port path (``inst_data[51]``, one input buffer, the register) that the repair did not touch, and
``inst_ingest.frame_threshold[3]/SI`` reads -0.4 ps. One round leaves what its own reroute moves, so the stage now
runs a second round in each mode, which repairs and routes again only where the first round's extraction still misses,
and a hold buffer goes only where setup keeps 10 ps of slack (``-setup_margin``). The repair's detailed route, which
spent 45 of its 55 minutes in two whole-die iterations at 8 threads, runs on 12, since the stage runs alone.

The second round's script was run on the first run's repaired database as far as its detailed route and stopped
there: it resized one cell (setup back to +35.7 ps at SS on its estimate) and added 5 hold buffers (hold +4.4 ps on
its estimate), with one net to route globally.

Release run
-----------

A clean clone of ``e5bb06a`` with an empty build folder and an empty HOME, at 8 threads (12 in the post-route stage's
detailed route):

1. ``make signoff`` from 14:54 UTC. Synthesis 45 s, floorplan 79 s, placement 517 s, clock tree 432 s and 136 s in
   shift mode, global route 250 s and 155 s in shift mode, with the same figures as the second attempt's stages in
   ``build_dev2`` (setup +24.4 ps after the tree, +1.9 ps after global routing, overflow 0). Detailed route 4,361 s
   (22.7 GB), 0 router violations, setup +26.4 ps at SS and hold -8.0 ps at FF (16 endpoints) on the flow's
   extraction. The post-route stage's first functional round (33 hold cells, 66 nets rerouted, 0 violations) left hold
   -4.6 ps at FF on its extraction; the second round and both shift rounds then reported 0 cells added, their
   ``repair_timing`` having read the three misses as met after its trials (design review row R2), and the functional
   check at the stage's end failed: ``func mode misses timing, ... ff ... hold -4.6 ps``.
2. ``b1b2e8e`` (the second round mends the extraction's misses with one cell an endpoint) was pulled into the clone,
   changing only ``flow/route_eco.tcl``, and ``make signoff`` ran again from 17:43 UTC; make reran the post-route stage
   and everything after it. The first round gave the same figures as before (2,504 s); the second put a BUFx2 in front
   of ``proto_ingest.skid_data[0]``, ``[225]`` and ``[222]`` (10.3 to 10.7 ps at FF, 22 ps at SS, setup 270 to 310 ps),
   rerouted 6 nets in 1,988 s and read setup +25.9 ps at SS and hold +4.1 ps at FF; both shift rounds had nothing to
   do (156 s and 77 s) and the functional check passed. Final stage 353 s. ``signoff run`` gave SIGNOFF FAIL with 28
   checks passed, failing only ``rebuilt`` (release 1.1's views) and ``record`` (the figures of release 1.0), and every
   project check passed but ``check-floorplan``; make ended at 19:46 UTC with exit 2.

3. The views were copied from the build and committed (``427a2b0``) and pulled into the clone; ``signoff run
   signoff/tisza_mae.toml --record`` there gave SIGNOFF PASS with 29 checks passed (frozen, antenna, levels, faults and
   record not applicable) and wrote ``runs/signoff.csv`` (``7cc5210``). ``signoff/pending`` was updated (``8310eb5``).
4. ``make signoff`` and ``signoff run --release`` (``--out build/signoff/release``) in the same clone at ``8310eb5``
   from 20:00 UTC, side by side with a CI run: each gave SIGNOFF PASS, 30 checks passed, ``record`` 17 of 17. The
   second ``make signoff``'s project checks, a repeat of the first's on the same database, had not ended when this
   record was written. CI (``.ci/run`` on a clean clone of ``8310eb5``, empty HOME) passed in 2,195 s.

================================ =========================== ===========================
Figure (sign-off unless named)   Release 1.1                 Release 1.2
================================ =========================== ===========================
``clock_power_mw``               6.780                       4.456 (65.7%, goal at most 5.42)
``power_mw``                     100.525                     98.262 (goal below 100.5)
sequential, combinational, mW    8.169, 8.736                8.243, 8.726
macros, leakage, mW              76.839, 1.351               76.837, 1.349
``cell_area_um2``                7,758.7                     7,533.6 (goal below 7,758.6)
placed cells                     (not read here)             56,697
setup, func, SS / TT / FF        +5.8 / +104.0 / +155.4 ps   +25.9 / +141.2 / +188.8 ps
setup, shift, SS / TT / FF       +456.4 ps at SS             +514.6 / +602.0 / +649.5 ps
hold, both modes, SS / TT / FF   +24.0 / +14.1 / +7.0 ps     +18.6 / +10.2 / +4.1 ps
mean ``clk`` arrival, SS / FF    354.0 / 209.8 ps            294.6 / 195.0 ps
port registers                   within 30 ps (release 1.0:  sign-off port skew 33.6 ps; ``make check-clock``: 693
                                 25.8 ps)                    registers
                                                             from 271.2 to 311.7 ps, within 30 ps of the mean
hold cells                       2,396                       1,106 (107 at a D, 934 at a logic gate, 65 at a scan
                                                             input, 0 at a macro)
clock-tree cells (``clk``)       811 and 542 that drive      827, none that drives nothing, 136.8 um2;
                                 nothing                     71 clock gates
utilization (check-floorplan)    53.7%                       52.98% (16,772 of 31,659 um2): fails 54% within one
                                                             point
IR drop, DRC, LVS                pass                        8.1 mV (1.16%); 0 in the judged rules; 7 of 7
================================ =========================== ===========================

``make check-clock-insertion`` on the final database reads a mean of 294.6 ps at SS over 7,168 register clock pins
(257.2 to 323.7 ps), within the 300 ps target: the second attempt's estimate at the clock-tree stage (315.5 ps) came
down by more in routing than the first run's had, and the post-route stage's cells are all off the clock. The tree
by level below the port (``make report-clock-tree``): 1 BUFx24 at the pin, 1 BUFx24 at the centre, 3 for the halves and
the channel tap, 13 BUFx16f taps, 87 branch roots and clock gates (ICGx1 to ICGx5), 535 and 187 cells of the tree
builder below them; 4,266 sinks behind 6 cells and 2,917 behind 7.

``make report-clock-power`` splits the clock group (4.4556 mW, equal to sign-off's figure): tree buffers 1.720 mW (773
cells, 726 of them BUFx6f), clock gates 0.066, clock inputs of tree cells and gates 0.420, clock wires 0.856, register
clock pins 1.188, macro clock pins 0.207, cells that drive nothing 0; 2.461 mW ahead of the gates, 0.230 in them and
1.765 behind them.

``make report-hold-causes`` on the final database (249 sampled hold cells of 1,106) splits the need as the baseline
did: skew 21%, clock OCV 36%, data OCV 9%, margin 82% and intrinsic -48% of a 29.6 ns need (release 1.1: 19%, 70%, 13%,
101% and -104% of 36.9 ns over 242 samples). The clock OCV share halves with the shorter tree; the margin stays the
largest cause. Its what-if rows still take release 1.1's margins (12 ps, 20 ps more at the macros), not release 1.2's
4 ps and 10 ps, so they are not read here.

The hand-off LEF keeps release 1.1's 529 pins with the same shapes (392 on the north edge, 135 on the south, supplies
on M7), size 258.12 by 129.06 um and layers; only its obstruction rectangles start at x = 0.325 um again, as in release
1.0 (``make check-lef`` passes; ``diff`` of the two LEFs shows only those rectangles).

Utilization falls below the 53% floor because the outline is fixed and release 1.2 takes 225 um2 of cells out: the
check holds the routed database to the figure that the outline was sized for, and release 1.2's cell-area target asks
for less. It stands in ``signoff/pending``.

Open
----

- Utilization 52.98% on the final database against 54% within one point (``make check-floorplan``, listed in
  ``signoff/pending``): the outline is fixed, and the cell-area target takes cells out.
- The clock-gating check at the clones of ``upsampler.lanes_gate`` (review row C6) keeps no margin of its own; the
  release run's worst setup at SS, +25.9 ps, bounds it.
- The first run's and the BUFx24 variant's databases are not kept; their figures are those above.
