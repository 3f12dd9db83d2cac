Runs
====

One row a run that reached a stage. Setup slack is at SS and hold slack at the corner stated, with 5% derate and 27 ps
setup uncertainty.

============== ======== ============== ======== ======== =========== ========= ============ ======================
Run            Commit   Stage          WNS (ps) TNS (ps) Hold (ps)   Overflow  DRC markers  Cell area (um2)
============== ======== ============== ======== ======== =========== ========= ============ ======================
synth_lanes    96c9462  synthesis      n/a      n/a      n/a         n/a       n/a          6,645 (32), 5,233 (16)
place_first    96c9462  placement      +39.3    0        +5.2 (SS)   n/a       n/a          6,763
place_scan     1ddb2a1  placement      +77.4    0        +11.5 (SS)  n/a       n/a          7,332
grt_first      3fb24df  global route   +2.8     0        +12.0 (FF)  0         not routed   8,161
route_first    53c2db5  detailed route +14.9    0        -6.5 (FF)   0         0            8,161
cts_leaves     dfe204b  clock tree     +1.3     0        +11.4 (FF)  n/a       n/a          7,815
route_second   dfe204b  sign-off       +16.4    0        -54.1 (SS)  0         0            7,731
route_outline  5d447ac  sign-off       +13.5    0        -51.8 (SS)  0         0            7,724
route_grid     5d447ac  sign-off       +8.4     0        -11.9 (SS)  0         0            7,724
route_final    01fe696  sign-off       +8.5     0        -11.7 (SS)  0         0            7,725
eco_stage      27bd18b  sign-off       +8.5     0        +4.8 (FF)   0         not run      7,726
release_1_0    27bd18b  sign-off       +6.1     0        +7.0 (FF)   0         0            7,731
release_1_1    11d5b28  sign-off       +6.6     0        +6.1 (FF)   0         0            7,759
release_1_1c   842e533  sign-off       +5.8     0        +7.0 (FF)   0         4            7,759
release_1_1d   5df15cb  sign-off       +6.0     0        +7.0 (FF)   0         0            7,759
release_1_1e   6cc6cc9  sign-off       +5.8     0        +7.0 (FF)   0         0            7,759
release_1_2a   6704d54  global route   +1.5     0        +4.0 (FF)   0         not routed   7,655
release_1_2a   6704d54  detailed route +26.2    0        -9.7 (FF)   0         0            7,655
release_1_2b   972abe9  global route   +1.9     0        +4.0 (FF)   0         not routed   7,629
release_1_2    e5bb06a  detailed route +26.4    0        -8.0 (FF)   0         0            7,630
release_1_2    e5bb06a  post-route     +25.9    0        -4.6 (FF)   0         0            7,630
release_1_2    b1b2e8e  sign-off       +25.9    0        +4.1 (FF)   0         0            7,534
release_1_3    8175171  detailed route +44.9    0        -9.1 (FF)   0         0            7,622
release_1_3    8175171  post-route     n/a      n/a      n/a         0         199          7,623
release_1_3    ecb1221  post-route     +46.4    0        +3.1 (FF)   0         0            7,623
release_1_3    fa69acb  sign-off       +44.3    0        +4.3 (FF)   0         0            7,523
release_1_4a   b5f5f6b  global route   +10.9    0        +4.1 (FF)   0         not routed   7,619
release_1_4a   b5f5f6b  detailed route +45.3    0        -13.4 (FF)  0         0            7,620
release_1_4b   89397a2  global route   +9.9     0        +4.2 (FF)   0         not routed   7,618
release_1_4b   89397a2  detailed route n/a      n/a      n/a         0         90 stalled   7,618
release_1_4c   80f46d1  global route   +9.9     0        +1.0 (FF)   0         not routed   7,618
release_1_4c   80f46d1  detailed route n/a      n/a      n/a         0         151 stalled  7,618
release_1_4e   c80d4f7  global route   +10.4    0        +4.0 (FF)   0         not routed   7,623
release_1_4    0bf24f9  global route   +10.9    0        +4.1 (FF)   0         not routed   7,619
release_1_4    0bf24f9  detailed route +45.2    0        -10.9 (FF)  0         0            7,620
release_1_4    0bf24f9  post-route     +49.9    0        +2.5 (FF)   0         0            7,624
release_1_4    0bf24f9  sign-off       +42.6    0        +2.6 (FF)   0         0            7,524
release_1_4    7894ce4  post-route     +47.0    0        +3.1 (FF)   0         0            7,627
release_1_4    7894ce4  sign-off       +45.1    0        +3.3 (FF)   0         0            7,527
release_1_5    16b7890  global route   +11.2    0        +4.1 (FF)   0         not routed   7,697
release_1_5    16b7890  detailed route +34.4    0        -9.5 (FF)   0         0            7,698
release_1_5    16b7890  post-route     +38.8    0        +3.8 (FF)   0         0            7,700
release_1_5    16b7890  sign-off       +38.8    0        +3.8 (FF)   0         0            7,600
release_1_5    59ecdd0  sign-off       +38.8    0        +3.8 (FF)   0         0            7,600
============== ======== ============== ======== ======== =========== ========= ============ ======================

``bench_mutants`` records the bench and mutants runs on the RTL.

The sign-off rows give sign-off's own figures, hold in shift mode where it missed and otherwise the worst of both
modes; functional hold was met in each, worst at FF: +7.2, +5.2, +5.1, +4.7, +4.8 and +7.0 ps in row order.
``route_outline`` is the flow of ``dfe204b`` on the derived outline (its sign-off also failed ir at 4.8% and one slew
pin); ``route_grid`` adds the grid and scan-shift repair of ``5d447ac`` (failed the same slew pin); ``route_final`` adds
slew repair with margin at global route (runs/route_final.rst). ``eco_stage`` is the post-route ECO of ``27bd18b`` run
on the routed database of ``route_final``, judged by sign-off's timing checks only (runs/eco_stage.rst).
``release_1_0`` is the whole flow of ``27bd18b`` on the RTL with the new label-tile hand-over, from a clean clone
(runs/release_1_0.rst). ``release_1_1`` is the MIN_SCORE ECO of ``11d5b28`` on release 1.0's final database as a clean
clone of ``c5ec114`` rebuilt it, whose sign-off failed its goal of nets rerouted, and ``rebuilt`` until its views were
committed; ``release_1_1c`` is its third run, with the start nets' wires held, whose sign-off failed ``routing`` on
4 end-of-line markers and ``rebuilt``, ``release_1_1d`` its fourth, whose ``signoff run --release`` failed only its
goal of nets rerouted, 361 against 360, and ``release_1_1e`` its fifth, whose ``signoff run --release`` at ``8f8824d``
gave SIGNOFF PASS with 285 nets rerouted (runs/release_1_1.rst). ``release_1_2a`` is release 1.2's first run with the
designed clock tree, its detailed-route row from sign-off's timing checks on the routed database before the post-route
repair, and ``release_1_2b`` the second clock-tree attempt through global routing (runs/release_1_2.rst).
``release_1_2`` is release 1.2's release run in a clean clone: the flow of ``e5bb06a`` through detailed routing (the
flow's own extraction), its post-route stage, whose functional check failed, and the post-route stage of ``b1b2e8e``
run again by make in the same clone, with sign-off's figures (the flow's cell area at global route and after routing,
sign-off's on the final database).
``release_1_3`` is release 1.3's release run in a clean clone of ``8175171``: its detailed route (the flow's own
extraction), the post-route stage's incremental route that left 199 markers, the same stage of ``ecb1221`` routing the
whole block again, and sign-off's figures on the final database of ``fa69acb`` (runs/release_1_3.rst).
``release_1_4a`` to ``release_1_4c`` are release 1.4's attempts (runs/release_1_4.rst): ``b5f5f6b`` in a clean clone
(its trunk on M4, 322.9 ps of mean insertion on the routed database, stopped in the post-route stage), then the top
nets' rule of double width and spacing on every layer (``89397a2``) and on M4 to M7 (``80f46d1``), whose detailed
routes stopped converging at 90 and 151 violations (the flow's cell area throughout). The root moved below the centre
(``e4e9bd1``) was stopped after its clock-tree stage, whose target rose to 337.6 ps, and has no row. ``release_1_4e``
is the layer range M5 to M7 with the trunk's guides (``c80d4f7``, not on main), stopped in its detailed route for the
machine's memory. ``release_1_4`` is the release run, a clean clone of ``0bf24f9`` with the trunk's guides: its detailed route, its
post-route stage after the second round, and sign-off's figures on its final database, where sign-off failed
``electrical`` on 23 slew pins and ``rebuilt`` (views not committed); then the same run's post-route stage continued
from its third round at ``7894ce4``, and sign-off's figures on that final database (SIGNOFF PASS, release 1.4). ``release_1_5`` is
the release run of release 1.5, a clean clone of ``16b7890`` with the spare set: its first sign-off row is from the
run whose netlist reads failed on the spare ties' names (SIGNOFF FAIL, 20 checks passed; the timing figures are
sign-off's own), and its second from the final database that the final stage of ``59ecdd0`` wrote from the same post-route
database (SIGNOFF PASS).
