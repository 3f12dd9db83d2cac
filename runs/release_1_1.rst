Release 1.1: the MIN_SCORE ECO
===============================

Release 1.1 was built in a clean clone of main in ``/var/cache/tisza_mae/rel``, with an empty build folder, at 8
threads for release 1.0's flow and 12 for the ECO (``ECO_THREADS``). The ECO ran five times there.

============ ============ ======================================================= ==============================================
ECO run      Commit       Detailed route                                          Sign-off of 1.1
============ ============ ======================================================= ==============================================
first        ``11d5b28``  every start net free, one run of 3,403 s, 25.5 GB       FAIL: goal of at most 360 nets rerouted (437)
second       ``3554249``  start nets held, two runs of 776 s and 614 s, 11.0 GB   FAIL: LVS, 25 shorts of held wires into new
                                                                                  cells (stopped after LVS)
third        ``842e533``  start nets held except 236 at the new cells, one run of FAIL: routing, 4 end-of-line markers on M3
                          812 s, 11.6 GB                                          between a held wire's end and a new wire;
                                                                                  goals pass (284 nets rerouted)
fourth       ``5df15cb``  as the third (835 s), then a second run from its result ``--release``: FAIL on one goal, 361 nets
                          with 2,369 held nets beside the new wires freed (952    rerouted against at most 360; 30 other checks
                          s), 17.0 GB                                             pass, ``routing`` and ``rebuilt`` included
fifth        ``6cc6cc9``  as the third (745 s), a check by the router's checker   ``--release`` at ``8f8824d``: SIGNOFF PASS, 31
                          (86 s), a second route with the one net that it named   checks; 285 nets rerouted against at most 360
                          freed (701 s), and a check again (82 s); 13.3 GB
============ ============ ======================================================= ==============================================

Release 1.0 in the same clone
-----------------------------

``make final views`` at ``c5ec114`` rebuilt release 1.0 from 14:44 to 18:05 UTC on 2026-12-24. The flow's stages took
11,796 s, of which detailed routing 5,382 s and the functional post-route ECO 3,758 s (3,473 s of it in the detailed
route of 8 nets); the shift-mode ECO found nothing to do.

The checkout was later fast-forwarded to ``11d5b28``, ``3554249`` and ``842e533``, none of which changes an input of
release 1.0's flow; the stamps are content-based, and make rebuilt nothing in ``build/flow``. At ``3554249``, ``make
signoff`` (from 23:25 UTC on 2026-12-24) went straight to sign-off: ``signoff run signoff/tisza_mae.toml`` gave
SIGNOFF PASS with 30 checks passed (``lock`` included, with ``../shared`` linked beside the clone; N/A: frozen,
antenna, levels, faults), record 17 of 17 at the figures of ``runs/signoff.csv``, and ``make signoff-checks`` passed
every check (floorplan, slices, LEF, four-state reset, scan shift through 16 chains, VT, clock). That ``make signoff``
went on into the second ECO run and was stopped after the 1.1 sign-off's LVS failed.

The third run
-------------

At ``842e533`` the release 1.1 half of ``make signoff`` ran as ``ci.mk`` runs it (``make release-1.1-synth
release-1.1-views``, ``signoff run signoff/tisza_mae_1_1.toml``, ``make release-1.1-checks``; ``../drive_rel11.sh``
in the clone's parent folder), from 01:14 UTC on 2026-12-25. make reran the ECO from its route stage, whose script had
changed; its first three stages stood from the second run at ``3554249``, whose inputs are the same.

=============================== ========= ===========================================================================
Stage                           Time      Result
=============================== ========= ===========================================================================
``5_4_eco_logic``               103 s     148 cells added (40 scan flops, 108 gates), 150 new nets, 69 start nets
                                          with changed pins, no start cell moved or resized
``5_4_eco_func_early``          110 s     4 hold buffers on new paths, placement estimates, 12 ps margin
``5_4_eco_shift_early``         115 s     nothing to repair at the new cells
``5_5_eco_route``               812 s     one run: 225 nets without wires routed, 59,391 start nets held, 236 free
                                          at the new cells, 0 router violations; then extraction
``5_6_eco_func``                158 s     repair on the extraction: nothing to do
``5_7_eco_shift``               136 s     repair on the extraction: nothing to do
``5_8_eco_reroute``             32 s      not needed, no net without wires; the extraction of ``5_5`` stands
``5_8_eco_func_check``, shift   97, 128 s both modes met at both corners
=============================== ========= ===========================================================================

The ECO's stages took 1,689 s in all, at most 11.6 GB (``build/release_1_1/flow/*.time``), against 4,201 s and 25.5 GB
in the first run. The flow's slack after it: functional setup +17.0 ps at SS, hold +24.0 ps at SS and +7.0 ps at FF
in both modes, shift setup +467.6 ps (flow's extraction, SDC derates).

``signoff run signoff/tisza_mae_1_1.toml`` (from 01:48 UTC) gave SIGNOFF FAIL with 29 checks passed and two failed:

- ``routing``: 5 of 7 items; 4 markers on M3 (``Lef58EolKeepOut`` 3, ``Lef58SpacingEndOfLine`` 1) between the held
  net ``_42145_`` and the rerouted ``net368`` at (192.79, 7.48) um. The router ends clean because it does not judge a
  fixed wire's line end against a new wire. The fourth run adds the check below.
- ``rebuilt``: the committed 1.1 views were the first run's; this run's were committed as ``ae81744``.

``frozen`` passed all 5 items (ports, pins, pin order, outline, placement), with cells added 152 (40 scan flops, 108
gates, 4 hold buffers; estimate 171, goal 260), removed 0, resized 0, moved 0, and ``goals`` passed 6 of 6 with 284
nets rerouted against the goal of 360: the 225 nets that the ECO routed, and 59 start nets among the 236 freed beside
the new cells. Every other check passed: equiv and rtl 6 of 6 against the 1.1 RTL, gate simulation 24 of 24, bench 16
of 16, coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20, crossings 7 of 7, LVS 7 of 7, DRC 0 in the
judged rules (68 of 338 windows), clocks, slack, corners, electrical, grid, IR drop, power, SDC, exceptions, macros,
record 17 of 17.

================================ ========================== ==========================
Figure                           Release 1.0                Release 1.1, third run
================================ ========================== ==========================
func setup SS / TT / FF (ps)     +6.1 / +103.8 / +155.5     +5.8 / +104.0 / +155.4
func hold SS / TT / FF (ps)      +24.0 / +14.1 / +7.0       +24.0 / +14.1 / +7.0
shift setup SS / TT / FF (ps)    +456.6 / +572.3 / +636.1   +456.4 / +572.4 / +636.0
shift hold SS / TT / FF (ps)     +24.0 / +14.1 / +7.0       +24.0 / +14.1 / +7.0
synthesized cells                54,225                     54,437
cell area (um2)                  7,731.5                    7,758.7
wire length (um)                 407,939                    409,345
power, workload (mW)             100.5                      100.5
IR drop VDD                      1.36%                      1.36%
port registers, clk SS           25.8 ps                    25.8 ps
================================ ========================== ==========================

``make release-1.1-checks`` passed: floorplan (53.7%), slices, LEF, four-state reset of the 1.1 RTL, scan shift
through all 16 chains of the 1.1 netlist (chain 11: 493 flops, chain 15: 165 on ``ring_clk``), SLVT 0%, clock
(insertion 354.0 ps), clock-tree and hold-cell reports (2,396 hold cells).

The fourth run
--------------

At ``5df15cb`` the release 1.1 half of ``make signoff`` ran again from 02:30 UTC on 2026-12-25 (``make
release-1.1-synth release-1.1-views``); make reran the ECO from its route stage. The route took two runs: the first,
as in the third run, ended clean after 835 s; the second started from its result with the 2,369 held nets that have a
shape within 0.2 um of a new wire on its layers freed, found 17 markers among them in its first pass and ended with 0
after its third, in 952 s at 17.0 GB. Repair found nothing in either mode, and no net was left to reroute. The ECO's
stages took 2,540 s in all (the first three, 327 s, stood from the second run, with the same inputs), at most 17.0 GB.

Once the views were built (03:19 UTC), the plain ``signoff run`` of the script was stopped after its first checks, the
SS and FF timing models were committed (``bbe936f``; the LEF equals ``ae81744``'s), the clone was fast-forwarded, and
``signoff run signoff/tisza_mae_1_1.toml --release`` ran beside ``make release-1.1-checks``
(``../drive_release.sh``). The result::

    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 361 (at most 360)
    SIGNOFF FAIL tisza_mae-1_1 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

Every other check passed, with the release bars: lock, rebuilt 3 of 3, size, structure, crossings 7 of 7, design,
bench 16 of 16, placement, equiv 6 of 6 and rtl 6 of 6 against the 1.1 RTL, coverage 100% of lines and branches,
frozen 5 of 5, grid, parasitics, electrical, corners, slack 36 of 36, LVS 7 of 7, macros, routing 6 of 6 (0
violations), exceptions, constrained, clocks, SDC, gate simulation 24 of 24, power, mutants 29 of 30 and 19 of 20, DRC
0 in the judged rules, IR drop, record 17 of 17. Cells added 152, removed 0, resized 0, moved 0. The second route
rerouted 77 of the nets that it freed beside the new wires while it cleared its markers, which the estimate (225 nets
and their pins' nets) left out, and the total passed the goal by one net. The goal stays as it was set before the ECO,
and the miss is listed in ``signoff/pending``.

================================ ========================== ==========================
Figure                           Release 1.0                Release 1.1, fourth run
================================ ========================== ==========================
func setup SS / TT / FF (ps)     +6.1 / +103.8 / +155.5     +6.0 / +103.8 / +155.5
func hold SS / TT / FF (ps)      +24.0 / +14.1 / +7.0       +23.8 / +13.9 / +7.0
shift setup SS / TT / FF (ps)    +456.6 / +572.3 / +636.1   +456.6 / +572.2 / +636.1
shift hold SS / TT / FF (ps)     +24.0 / +14.1 / +7.0       +23.8 / +13.9 / +7.0
synthesized cells                54,225                     54,437
cell area (um2)                  7,731.5                    7,758.7
wire length (um)                 407,939                    409,345
power, workload (mW)             100.5                      100.5
IR drop VDD                      1.36%                      1.36%
port registers, clk SS           25.8 ps                    25.8 ps
================================ ========================== ==========================

``make release-1.1-checks`` passed again on this database: floorplan (53.7%), slices, LEF, four-state reset, scan
shift through all 16 chains (chain 11: 493 flops, chain 15: 165), SLVT 0%, clock (insertion 354.0 ps), clock-tree and
hold-cell reports (2,396 hold cells).

The fifth run
-------------

At ``6cc6cc9`` the route checks a clean route by the router's own checker and frees only the held nets that a marker
names against a new wire (next section). The release 1.1 half ran from 05:09 UTC on 2026-12-25 (``make
release-1.1-synth release-1.1-views``, ``../drive_views.sh``); make reran the ECO from its route stage, and the first
three stages stood from the second run. ``build/release_1_1/flow/5_5_eco_route.rpt``::

    run 1: route, 225 ECO nets, 152 new cells, 59391 held, 236 free near the cells, 0 freed, router violations 0, 745 s
    run 2: check over (186.76 0.264 228.101 111.872) um, 93 markers, 1 nets named against a new wire: _42145_, 86 s
    run 3: route, 225 ECO nets, 152 new cells, 59409 held, 217 free near the cells, 1 freed, router violations 0, 701 s
    run 4: check over (186.76 0.264 228.101 111.872) um, 89 markers, 0 nets named against a new wire: , 82 s
    detailed route: 225 ECO nets, 1 held nets freed, 0 stripped
    func mode, extracted: ss setup 17.0 ps, hold 24.0 ps; ff setup 162.9 ps, hold 7.0 ps

The second route found the 4 markers in its first pass, where ``_42145_`` was now free, and ended with 0 after its
fourth; 217 start nets were free at the new cells in it, against 236 in the first route (the cause was not read).
Repair found nothing in either mode, and no net was left to reroute. The route's four
sessions took 1,776 s (``*.time``: 761, 100, 717 and 198 s with reading and writing), at most 11.5 GB in a route and
13.3 GB in a check; the ECO's stages 2,633 s in all, the first three 327 s of it. The views were built at 06:01 UTC;
the SS and FF timing models differ from the fourth run's and were committed (``37e11c5``), and the LEF equals
``ae81744``'s.

``make signoff`` then ran at one go in the clone at ``37e11c5`` (from 06:02 UTC, ``../drive_signoff.sh``): make
rebuilt nothing of release 1.0 or of the fifth run. ``signoff run signoff/tisza_mae.toml`` gave SIGNOFF PASS with 30
checks passed, ``make signoff-checks`` passed every check, and ``make release-1.1-checks`` passed every check
(floorplan 53.7%, slices, LEF, four-state reset, scan shift through all 16 chains, chain 11 with 493 flops and chain
15 with 165, SLVT 0%, clock insertion 354.0 ps, 2,396 hold cells). The 1.1 ``signoff run`` passed 30 checks and
failed ``goals`` only on the row that ``signoff/pending`` still held from the fourth run (``nothing fails under the
pending row ... remove the row``): ``nets_rerouted`` was 285 against at most 360. The row was removed (``8f8824d``),
and make signoff's exit status was 2 for that check alone.

Then, at ``8f8824d`` in the same build, ``signoff run signoff/tisza_mae_1_1.toml --release`` (07:02 to 07:23 UTC)::

    PASS  frozen       5 of 5 items passed, 432 s
    PASS  routing      6 of 6 items passed
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tisza_mae-1_1: 31 passed; not applicable: antenna, levels, faults

Every check passed with the release bars: lock, rebuilt 3 of 3, size, structure, design, crossings 7 of 7, bench 16 of
16, placement, equiv 6 of 6 and rtl 6 of 6 against the 1.1 RTL, coverage 100% of lines and branches, frozen 5 of 5,
grid, parasitics, electrical, corners, slack 36 of 36, LVS 7 of 7, exceptions, constrained, clocks, SDC, routing 6 of
6 (0 violations), macros, power, gate simulation 24 of 24, mutants 29 of 30 and 19 of 20, DRC 0 in the judged rules,
IR drop, goals 6 of 6, record 17 of 17. Cells added 152, removed 0, resized 0, moved 0; nets rerouted 285, against 284
in the third run, whose one route had the same inputs as the fifth run's first. Release 1.1 is signed off.

================================ ========================== ==========================
Figure                           Release 1.0                Release 1.1, fifth run
================================ ========================== ==========================
func setup SS / TT / FF (ps)     +6.1 / +103.8 / +155.5     +5.8 / +104.0 / +155.4
func hold SS / TT / FF (ps)      +24.0 / +14.1 / +7.0       +24.0 / +14.1 / +7.0
shift setup SS / TT / FF (ps)    +456.6 / +572.3 / +636.1   +456.4 / +572.4 / +636.0
shift hold SS / TT / FF (ps)     +24.0 / +14.1 / +7.0       +24.0 / +14.1 / +7.0
synthesized cells                54,225                     54,437
cell area (um2)                  7,731.5                    7,758.7
wire length (um)                 407,939                    409,345
power, workload (mW)             100.5                      100.5
IR drop VDD                      1.36%                      1.36%
port registers, clk SS           25.8 ps                    25.8 ps
================================ ========================== ==========================

``make signoff`` then ran at one go once more, at ``8f8824d`` (07:26 to 08:15 UTC, ``../drive_make_signoff.sh``):
make rebuilt nothing, ``signoff run signoff/tisza_mae.toml`` gave SIGNOFF PASS with 30 checks, ``signoff run
signoff/tisza_mae_1_1.toml`` SIGNOFF PASS with 31, ``make signoff-checks`` and ``make release-1.1-checks`` passed every
check, and make's exit status was 0.

The 1.1 rows of ``runs/signoff.csv`` are the first run's ``--record``; the ``record`` check passed them within its
tolerance. ``runs/release_1_1.png`` is the fifth run's final layout (``build/release_1_1/flow/6_final.png``).

The detailed route
------------------

Release 1.0's post-route ECO added 4 buffers and rerouted 8 nets, and its detailed route still took 52 min 43 s and
23.7 GB:

============================== =========== ===================================================
Step                           Elapsed     Work
============================== =========== ===================================================
pin access                     4 min 37 s  every unique instance pattern of the design
track assignment               21 s
pass 0                         19 min 8 s  355 violations after it
pass 1                         19 min 33 s 261
pass 2                         6 min 17 s  256
pass 3                         6 min 3 s   3
last pass                      1 min 39 s  0
============================== =========== ===================================================

The first 1.1 run's route of 225 nets took 46 min 48 s and 24.9 GB: pin access 6 min 44 s, track assignment 31 s,
passes 0 to 3 of 24 min 32 s, 14 min 25 s, 3 min 30 s and 4 min 5 s with 682, 254, 247 and 16 violations after
them, and two short passes to 0. Passes 0 and 1 build a worker for every routing tile of the die, and the router, with
every start net a regular net, rerouted about 210 start nets beside the new cells while it cleared its markers.
``detailed_route`` has no option that limits it to a region.

The later runs route the changed nets alone (``eco/hold_wires.tcl``, ``eco/route.tcl``): every other start net
becomes a special net for the route, with special-wire copies of its segments, vias and patches, so that the router
reads it as fixed shapes. Five things had to be found on the way, each on this database:

- The router destroys the wire of every net that is not FIXED when it writes its result (read in its writer), so a
  held net's wire is detached for the route and attached again after it.
- A special net's global-route guides stop the router (DRT-0218, guide not connected to the design); they are taken
  off and put back.
- The router crashed writing access points (segmentation fault in ``dbITerm::setAccessPoint``) for a special net's
  pins that still named the start database's access points; those pins lose their preferred access points.
- The router does not check one fixed shape against another. In the second run, held wires that crossed the new cells'
  own M1, V1 and M2 geometry stayed where they were, and sign-off's LVS found 25 shorts through the new flip-flops and
  gates; its DRC, which runs on 68 of 338 windows, passed. The third run frees every start net with a shape on a
  layer where a new cell has geometry, within 0.1 um of it (236 nets), and the router treats those as it treated all
  nets in the first run.
- Nor does the router judge a fixed wire's line end against a new wire beside it: sign-off's routing check of the
  third run found 4 end-of-line markers on M3 there. The fourth run routes a clean result once more, in a fresh
  session, with every held net that has a shape within 0.2 um of a new wire on its layers freed (2,369 nets), so that
  the router judges them; it rerouted 77 of them. The fifth run checks a clean route instead, in a session of its
  own with every wire regular, by the router's own checker (``drt::check_drc``) over the box of the new wires grown by
  0.2 um, and frees only the held nets that a marker names together with a new wire's net. On the third run's route
  that check named one net, ``_42145_``, in the 4 markers that sign-off had found, and no other pair of a new and a
  held net; of its other 89 markers, 79 name one net alone and 10 name two start nets, each pair also marked on
  release 1.0's final database. Over the same box that database shows 88 markers to this checker (77 naming one
  net), although sign-off's routing check passes it, so the check acts only on markers between a new and a held
  wire.

A marker that names a held net frees that net for a further run in a fresh session (a second route in the same
session stopped on DRT-0218). The second run needed one: its first route ended with 5 markers against 4 held nets.
The third run needed none; the fourth needed its route beside the new wires, and the fifth a route with one net
freed, checked again. Each held wire is compared with its copy after the route, and the stage stops if one changed.

============================== ============ ============ ============ ============ ==================
Figure                         first run    second run   third run    fourth run   fifth run
============================== ============ ============ ============ ============ ==================
routes                         1            2            1            2            2, and 2 checks
elapsed                        3,403 s      776 + 614 s  812 s        835 + 952 s  745 + 701 s routes,
                                                                                   86 + 82 s checks
peak memory                    25.5 GB      11.0 GB      11.6 GB      17.0 GB      11.5 GB routes,
                                                                                   13.3 GB checks
nets rerouted (sign-off)       437          not read     284          361          285
============================== ============ ============ ============ ============ ==================

The route changes the block's bounding box in the database: it starts at x = 0 after the held-wire route, against
0.325 um before it, although no wire, cell, pin or obstruction lies below 0.325 um (read by script on the routed
database). ``write_abstract_lef -bloat_occupied_layers`` takes its obstruction rectangles from that box, so release
1.1's LEF abstract obstructs the die from x = 0; its pins, size and layers are release 1.0's. Which step of the router
grows the box was not found.

First ECO run (``11d5b28``)
---------------------------

``make release-1.1-eco`` took 4,201 s and at most 25.5 GB with the same first three stages and a route of every start
net free (3,403 s). ``signoff run signoff/tisza_mae_1_1.toml --record`` gave 28 checks passed; ``rebuilt`` failed
because the 1.1 views were not yet committed, and ``goals`` on nets rerouted, 437 against at most 360: the ECO routed
225 nets, and the router changed the wires of about 210 start nets beside the new cells. Its figures: functional setup
+6.6 / +103.4 / +155.4 ps at SS / TT / FF, hold +23.8 / +14.0 / +6.1 ps in both modes, shift setup +457.4 / +571.9 /
+636.1 ps, 54,437 synthesized cells, cell area 7,758.7 um2, wire length 409,342 um, 100.5 mW. ``make
release-1.1-checks`` passed.

The new registers were found by name (the 1.0 registers they extend) and the signals they read by structure: the
ring and instance port signals behind their input and hold buffers, the ``inst_ready`` source ahead of its output
buffer, the reply registers' D nets and the box memory's write pins ``wdata_in[48..56]``. The score test is an 8-bit
carry chain (an OR and seven MAJ cells) into an AND in front of ``wdata_in[56]``. Two tries of the early repair failed
and were changed before the first run: global routes read back from the routed database left trees unbuilt for some
start nets (RSZ-0074), and hold repair stopped on a path whose loads were all do-not-touch start cells (RSZ-3009).
The early repair runs on placement estimates, ends its hold check at the new cells only, and leaves the start cells
free while it inserts buffers; electrical and setup repair, which can resize, run only on the extraction, with the
start cells do-not-touch.

Not run or open
---------------

- The whole ``make signoff`` from an empty build folder was not run in one session: release 1.0's build of
  ``c5ec114`` carried over, and make rebuilt nothing in it at ``3554249``, ``37e11c5`` or ``8f8824d``.
- The kind of the first run's markers was not read; which step of the route grows the block's bounding box was not
  found. Holding and releasing every start net without a route leaves the box at x = 0.325 um (read by script on the
  start database). A route of one pass on the held start database (``detailed_route -droute_end_iter 1``) grows it
  to x = 0, and after that route no special wire, wire of a free net, cell or obstruction lies below 0.325 um (read by
  a scratch script, not committed), so the growth comes from the router's write of its result, which leaves no shape
  there.
- The route's check reads one box around all new wires; an ECO spread over the die would check the whole die, which
  took 268 s and 34 GB on the third run's route at 8 threads.
