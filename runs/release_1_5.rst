Release 1.5: spare cells
========================

Release 1.5 is release 1.4's RTL, outline, pins, floorplan, supply grid, clock tree and post-route stage with a set of
spare cells for metal-only changes (specification, Spare cells), which release 1.1's ECO had shown to be missing.
With them the routed cells and macros fill 53.19% of the core, against the 54% within one point that releases 1.2 to
1.4 missed at 52.94% to 52.98%. This record gives its run.

Changes
-------

``16b7890``: ``flow/spares.tcl``, sourced by the placement stage after global placement and before the chains are
stitched, adds three groups of 40 SDFHx1 and 110 gates, each in a square block around the mean place of its unit's
registers, ties every spare input but clock, scan enable and scan input low with one TIELOx1 for each 16 inputs, and
leaves detailed placement to legalize them. The groups and their clocks follow release 1.1's change, which added 40
flops (24 on ``ring_clk``, 16 on ``clk``) and 108 gates in the ring node, the configuration crossing and the instance
ingest. ``2c1c782``: ``make check-spares`` holds a database to the plan, in CI on the placed database and in
``make signoff-checks`` on the final one; on ``tests/cases/spares_faults.tcl`` it reports its six faults and fails.

Before the run, the logic checks of sign-off were run on a copy of release 1.4's final database with eight spare
cells added by hand (four SDFHx1 on a ``clk`` leaf net with D and SI tied, four gates with tied inputs): ``structure``,
``equiv``, ``crossings``, ``rtl`` and ``gatesim`` passed, so spare flops and gates outside the synthesized netlist
need no setting in the sign-off configuration. A placement of ``16b7890`` in the working tree gave the same figures as
the release run below, and ``signoff run --early`` on it passed.

Release run
-----------

A clean clone of ``16b7890`` with an empty build folder and an empty HOME, ``make final views`` at 8 threads (12 in
the post-route stage), from 03:17 UTC.

================================ =========================== ===========================
Stage figure                     Release 1.4 run             Release 1.5 run
================================ =========================== ===========================
placement: cells, cell area      58,165, 7,372 um2 (52.1%)   58,669, 7,450 um2 (52.4%)
placement: setup, hold at SS     +89.5 ps, +11.6 ps          +89.5 ps, +11.6 ps
scan chains                      13 of 478, 2 of 477; 166    13 of 482, 2 of 481; 226
clock tree: cells, cell area     59,986, 7,605 um2 (52.9%)   60,493, 7,683 um2 (53.1%)
clock tree: hold cells           964                         973
clock tree: worst port register  20.3 ps from the mean       16.0 ps from the mean
clock tree: branches staged      4 of 76                     4 of 76
global route: setup, hold        +10.9 ps SS, +4.1 ps FF     +11.2 ps SS, +4.1 ps FF
global route: overflow           0                           0
================================ =========================== ===========================

Each group added 168 cells and 25.95 um2 (``3_place_spares.rpt``): the ring group at (196.8, 9.8) um, the
configuration group at (198.8, 19.8) um and the ingest group at (208.4, 45.1) um, all in the east of the core near
the south edge's ring and clock ports. Detailed placement moved no cell farther than in release 1.4's run (36.5 um at
most in both).

Routing and the post-route stage:

- Detailed route: 3,884 s, 0 violations (release 1.4's run: 3,984 s); setup +34.4 ps at SS, hold -5.7 ps at SS and
  -9.5 ps at FF (3 endpoints; release 1.4: +45.2 ps, -10.9 ps at FF, 7 endpoints); the trunk's guides as in release
  1.4 (M6 across 144 gcells, M5 along 149).
- Post-route round 1: 9 hold cells, whole-block route 3,151 s, 0 violations; then setup +38.2 ps at SS, hold +12.0 ps
  at SS and +4.1 ps at FF, and 28 slew and capacitance violations, which the route had made.
- Round 2: 23 buffers from ``repair_design`` at 20% margin, no residual hold miss, whole-block route 3,377 s, 0
  violations; then setup +38.8 ps at SS, hold +13.3 ps at SS and +3.8 ps at FF, 0 slew and capacitance violations.
- Round 3 and both shift rounds: not needed (shift mode: setup +541.7 ps at SS, hold +3.8 ps at FF).
- Checks on the last extraction: functional timing met; 0 broken limits in functional and in shift mode.
- ``make final views`` ended at 07:00 UTC, 3 h 43 min after the clone. The LEF abstract equals release 1.4's.

Names of the spare ties
-----------------------

The first ``signoff run --record`` on that final database failed: yosys refused sign-off's netlist, ``ERROR: Cannot add
cell `\spare_config_tie_0' because a signal with the same name was already created``, so ``equiv``, ``rtl``,
``structure``, ``crossings``, ``gatesim``, ``power`` and ``ir`` could not run (and ``goals`` then lacked the power
figures), and ``parasitics`` found 54 of 58,872 loaded nets without parasitics: the 54 tie nets. ``flow/spares.tcl``
names each tie net as its tie cell, which a database allows and Verilog does not, since a module's cells and wires
share one namespace; the hand-made cells of the probe before the run had named them apart, so it did not show. The
other 20 checks passed. ``59ecdd0`` makes the final stage rename a net that bears an instance's name with the suffix
``_net`` before it writes DEF, netlist and parasitics (54 nets renamed). ``flow/spares.tcl`` was left as it ran, since
an edit there would have started the build again from placement; the stages before the final one are unchanged, and
``make final views`` in the clone rebuilt only the final stage, the GDS and the views, whose LEF and timing models
equal the first ones.

Sign-off of release 1.5
-----------------------

The timing models were committed (``4958cd1``). ``signoff run signoff/tisza_mae.toml --record`` at ``59ecdd0`` in the
clone (own ``--out``, 07:26 UTC) gave SIGNOFF PASS with 29 checks passed (frozen, antenna, levels, faults and record not
applicable) and wrote ``runs/signoff.csv`` (``7b3f086``, where ``floorplan_utilization`` also left
``signoff/pending``, which is now empty). ``signoff run --release`` at ``7b3f086`` in the same clone (own ``--out``, 07:47 UTC): SIGNOFF PASS, 30 checks
(``record`` 17 of 17). ``make signoff-checks`` ran beside it on the same database (below).

================================ =========================== ===========================
Figure (sign-off unless named)   Release 1.4                 Release 1.5
================================ =========================== ===========================
``clock_power_mw``               4.420                       4.438 (goal at most 5.42)
``power_mw``                     98.225                      98.340 (goal below 100.5)
sequential, combinational, mW    8.219, 8.748                8.320, 8.745
macros, leakage, mW              76.837, 1.349               76.837, 1.350
``cell_area_um2``                7,526.5                     7,600.3 (goal below 7,758.6)
synthesized, placed cells        54,432, 56,765              54,432, 57,231
wire length                      427,169 um                  428,345 um
setup, func, SS / TT / FF        +45.1 / +156.2 / +208.1 ps  +38.8 / +156.0 / +209.5 ps
setup, shift, SS / TT / FF       +527.0 / +611.4 / +658.8 ps +535.2 / +619.0 / +665.5 ps
hold, func, SS / TT / FF         +22.6 / +11.3 / +3.3 ps     +18.1 / +9.5 / +3.8 ps
hold, shift, SS / TT / FF        +22.6 / +11.3 / +3.3 ps     +11.6 / +9.5 / +3.8 ps
worst slew, SS                   265.1 ps (limit 320 ps)     260.1 ps
mean ``clk`` arrival, SS / FF    285.5 / 186.5 ps            280.3 / 181.8 ps
port skew, ``clk``, SS           21.5 ps (at most 44.5 ps)   20.9 ps
utilization (check-floorplan)    52.95%: fails               53.19% (16,839 of 31,659 um2): pass
IR drop, VDD / VSS               8.37 / 4.61 mV              8.37 / 4.61 mV (1.20% / 0.66%)
DRC, LVS                         0 judged (28,735 markers    0 judged (28,765 markers in the rules that
                                 not judged); 7 of 7         are not judged); 7 of 7
================================ =========================== ===========================

``make signoff-checks`` in the clone after the record run, on the final database: every check passed.
``check-floorplan`` (utilization 53.2%, 16,839 of 31,659 um2), ``check-spares`` (450 spares in 3 groups, 0 used),
``check-slices``, ``check-lef``, ``check-reset-x``, ``check-scan-shift`` (16 chains: 13 of 482 and 2 of 481 flops on
``clk``, 226 on ``ring_clk``), ``check-vt`` (0% SLVT of 57,231 cells), ``check-clock`` (mean 280.3 ps at SS, 693 port
registers 259.3 to 291.6 ps against 250 to 310 ps), ``check-clock-loads`` (830 ``clk`` and 11 ``ring_clk`` tree cells,
none driving nothing), ``check-clock-insertion`` (280.3 ps, 253.5 to 302.3 ps over 7,228 register clock pins, LVT
only), ``check-scan-enable`` (118 to 2,443 ps to 7,228 scan flops on ``clk``, 43 to 427 ps to 226 on ``ring_clk``, 737
to 1,803 ps to 64 clock gates; budget 5.5 ns), ``report-clock-tree`` (830 cells, 135.74 um2, 64 clock gates),
``report-hold-cells`` (1,097: 95 at a D, 941 at logic, 60 at a scan input, 1 at a macro pin; limit 1,198) and
``report-clock-power`` (4.4384 mW, equal to sign-off's; register clock pins 1.207 mW over 7,454 pins). ``make
report-hold-causes`` then: 253 of 1,097 sampled, need 28.5 ns, margin 89%, clock OCV 36%, leaf skew 13%, data OCV
10%, intrinsic -48% (release 1.4: 27.9 ns, 91%, 38%, 12%, 10%, -51%).

``make check-selftest`` at ``0259d40`` in the clone passed: every project check failed on its bad input, the spare
set's case among them, and the post-route stage's closing check did too. ``.ci/run`` in a clean clone of ``0259d40``
with an empty HOME passed in 19 minutes.

Where main stands
-----------------

Main is release 1.5: the spare set, its check and the final stage's renaming; its views and figures are this run's.
Every stage up to the post-route stage ran at one go from ``16b7890``; the final stage, GDS and views ran again at
``59ecdd0``, whose only change to the flow is that stage's renaming, and ``make`` rebuilt nothing else. A rebuild of
main at one go from a clean clone has not been run; by the flow's fixed thread counts it should give the same
databases, which is untested here.

Open
----

- ``flow/spares.tcl`` names each tie net as its tie cell; the final stage renames them. A later release that changes
  placement anyway should name them apart at the source.
- Setup at SS is +38.8 ps, against release 1.4's +45.1 ps, with the same paths' logic; the run did not look at why.
- Why the global router leaves its clock layer range on the trunk (the trunk's guides work round it, as in release
  1.4), and the router's incremental-route markers that make every post-route round route the whole block again.
