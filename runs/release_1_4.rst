Release 1.4: port registers within the window
=============================================

Release 1.4 is to be release 1.3's RTL (``8175171``), outline, pins, floorplan, supply grid and flow with changes to
the ``clk`` tree, made because 14 of release 1.3's 693 port registers arrived 31.2 to 32.8 ps before the mean ``clk``
arrival against the plan's 30 ps (``make check-clock``, run record *Release 1.3*). This record gives its runs. The
release run of ``0bf24f9``, whose post-route stage was continued with ``7894ce4``, passes the sign-off command (Sign-off
of release 1.4, below) but misses utilization, so it is not signed off.

Cause
-----

The 14 registers (``proto_ingest.head_data[142]`` to ``[171]``) hang from the branch ``clock_ungated_0``, whose 54
registers the clock-tree stage left 26.1 ps before the register mean at the best of its root's sizes (BUFx8; the
smaller sizes came out further away). Its four leaves estimated 286.6 to 292.6 ps against a mean of 317.0 ps, and the
extraction then moved them a few ps further (252.8 to 258.2 ps against 285.5 ps). Three other branches were left
between 17 and 36 ps early in the same way (``clock_ungated_8``, ``clock_gate_41``, ``clock_gate_45``); they hold no
port register that fell outside.

Changes
-------

``b5f5f6b``: after the three balancing passes, a register branch that is still more than 12 ps before its aim gets a
BUFx2 in front of its root, and two more passes follow. On release 1.3's placed database a BUFx2 there added 15.6 to
18.9 ps at SS (a probe of the clock-tree stage, not committed). In the runs below, four branches took one:

::

    clock_ungated_0_net      26.1 ps before its aim, stage clock_ungated_0_stage added
    clock_ungated_8_net      18.0 ps before its aim, stage clock_ungated_8_stage added
    clock_gate_41_net        22.6 ps before its aim, stage clock_gate_41_stage added
    clock_gate_45_net        35.8 ps before its aim, stage clock_gate_45_stage added
    4 of 76 register branches staged (limit 12 ps)

``clock_ungated_0`` then ended 9.7 ps early at the estimate, the worst port register lay 20.3 ps from the mean (release
1.3: 30.6 ps, 7 over 30), and hold repair at the stage added 964 cells (release 1.3: 986).

``fd05e86``, ``89397a2`` and ``80f46d1`` tried to keep the trunk off M4, and were taken out again (below).

First run: the trunk on M4
--------------------------

The first run was a clean clone of ``b5f5f6b`` with an empty build folder and an empty HOME, at 8 threads, built by
``make final views`` from 08:28 UTC: synthesis 54,442 cells in 33 s, floorplan 59 s, placement 359 s, clock tree 329 s
and 85 s in shift mode (the stages above), global route 163 s and 104 s (setup +10.9 ps at SS, hold +4.1 ps at FF,
overflow 0, as on release 1.3's placed database in a probe of the same commit). The detailed route was clean (2,827 s,
0 violations; setup +45.3 ps at SS, hold -13.4 ps at FF on 23 endpoints), but its mean ``clk`` insertion on the routed database was 322.9 ps against
release 1.3's 285.2 ps at the same point (``scripts/check_clock.tcl`` on ``5_2_route`` with its extraction), over the
300 ps target. Its port registers lay within 30 ps (301.6 to 336.1 ps). The whole difference sat in the trunk:
``clock_root`` to ``clock_center/Y`` took 106.4 ps against 74.6 ps. The global router had put the trunk's 83 um
horizontal leg on M4, where release 1.3's detailed route had it on M6; extracted, the trunk net had 3.26 kohm and
30.7 fF against 2.77 kohm and 22.2 fF, and the centre net, 128 um on M4, 2.60 kohm against 2.25 kohm. The run was
stopped in the post-route stage.

A second attempt (``fd05e86``) limited clock nets without register pins to M6 and M7. The global router then dropped
the tree builder's non-default rules on the branch nets one net at a time (GRT-0273), restarting its overflow
iterations after each, and had not ended after five such rounds; it was stopped. In a probe with those rules taken off
it routed without overflow, but it still gave the trunk M4 and M5, for a reason in the router that was not found.
``89397a2`` took the layer range back to M4 to M7 and gave the top nets double width and spacing on every layer,
which halves their resistance on any layer. Its global route matched the first run's (setup +9.9 ps, hold +4.2 ps,
overflow 0), but its detailed route stalled: 14,890, 2,631, 1,833, 277, 159, 113, 106, 96, 93, 90 and 90 violations
over eight iterations in 58 minutes, where the first run had reached 0 by its fifth. The rule's doubled M1 to M3,
where the nets reach the cells' pins between the rails, is the likely cause: release 1.3's stalled post-route round
also left its markers between the tree builder's rule-bearing clock nets and the rails on M1 and M2. The run was
stopped, and ``80f46d1`` doubles width and spacing on M4 to M7 only.

Third attempt: the rule on M4 to M7
-----------------------------------

The third attempt (``80f46d1``) doubled width and spacing on M4 to M7 only. Its global route (run in a second clone
at the same inputs, and copied into the release clone, where make's content stamps accepted it) gave setup +9.9 ps at
SS, hold +1.0 ps at FF, overflow 0 and 97 cells added by repair. Its detailed route, from 12:35 UTC, stalled as well:
14,866, 2,392, 1,928, 306, 216, 170, 163 and 151 violations at 65 minutes, against the first run's 62 at its fourth
iteration and 0 at its eighth. So the stall does not come from M1 to M3 alone: a rule of double spacing on the 18 top
nets, which cross the whole band and meet the M5 and M6 straps every 5.4 um, is enough to keep the router from
converging on this block. The run was left going when this record was written, and no later stage was run.

Fourth attempt: the root below the centre
-----------------------------------------

``e4e9bd1`` placed the root buffer in the south channel below the centre, clear of the window macros, so that the trunk
would be one straight vertical leg and the horizontal run the port's net. The clock-tree stage (release 1.4's placed
database from the first run, copied into a clean clone of the commit, where make's content stamps accepted it) raised
its balance target from 316.9 ps to 337.6 ps: the constraints give every input, ``clk`` too, a BUFx2 driving cell, which
now drove the 80 um run. The run was stopped after that stage, and ``612c4a8`` put the root back beside the port.

Fifth attempt: the trunk's own guides
-------------------------------------

Global-route probes on the first run's clock-tree database (not committed) showed what the router does with the layer
range. With the range at M4 to M7 (main's), the trunk took 85.5 um of M4 and 86.1 um of M5, the centre's net 135.7 um
of M4 and the west half's 67.8 um of M4, and the mean ``clk`` arrival estimated on the global routes was 334.5 ps at
SS. With M5 to M7 the router converged without dropping a rule (overflow 0, 63 s), moved the centre's and the halves'
horizontal legs to M6 and estimated 328.4 ps, but still put the trunk's horizontal leg on M4 (79.8 um in gcell row
y = 65.0 um), and gave short pieces below M5 to six other clock nets (4 to 13 um each). The range is therefore not a
bound on every net, for a reason inside the router that was not found.

``7306cfc`` draws the trunk's guides in the detailed-route stage instead (``flow/clock_trunk.tcl``): M5 up from the
root's pin, M6 across in the gcell row nearest the centre's that no M6 supply strap crosses (y = 88.35 to 88.92 um;
the centre's own row holds the VSS and VDD straps at 88.93 and 89.31 um), and M5 into the centre. M7 would be less
resistive for the vertical leg, but a VSS strap covers the gcell column above the root. ``0bf24f9`` draws them again
before the post-route stage's whole-block route. On a routed database with the trunk's wire removed, and on a
global-routed one, the procedure replaces the router's 14 guides by 13; given the centre's net, which has three
sinks, it stops with an error.

The release run is a clean clone of ``0bf24f9`` with an empty HOME at 8 threads, built by ``make final views``, with
the first run's synthesis, floorplan, placement and clock-tree stage copied in (the same inputs; make's content stamps
accepted them). Global route: 182 s and 105 s, setup +10.9 ps at SS, hold +4.1 ps at FF, overflow 0, 107 cells added
by repair and 8 by shift-mode hold repair. Detailed route: 3,953 s (22.8 GB; for its first 40 minutes a second run
shared the machine), 14,458, 2,174, 1,479, 68, 7, 7 and 0 violations; setup +45.2 ps at SS, hold -10.9 ps at FF on 7
endpoints, which the post-route stage repairs. On the routed database the trunk net has 2.75 kohm and 19.0 fF (first
run 3.26 kohm and 30.7 fF, release 1.3 2.77 kohm and 22.2 fF), and ``scripts/check_clock.tcl`` with the route's
extraction gives a mean ``clk`` insertion of 284.0 ps over 7,168 registers and the 693 port registers from 262.7 to
297.2 ps, within 30 ps of the mean (254 to 314 ps): pass.

The post-route stage's first functional round added 44 hold cells and routed the whole block again with the trunk's
guides drawn anew (2,779 s at 12 threads, 0 violations, 26.5 GB): setup +50.6 ps at SS, hold -0.3 ps at FF on one
endpoint. On its database ``scripts/check_clock.tcl`` gave a mean of 285.8 ps and the port registers from 264.3 to
300.2 ps (limit 256 to 316 ps): pass. The second round mended that endpoint with one BUFx2
(``logit_array.g_pair[11].pair_sum_q[16]``) and routed the whole block again (3,184 s, 0 violations): setup +49.9 ps
at SS, hold +2.5 ps at FF, but 23 pins over the 320 ps slew limit, where the first round had left none. They are the
sinks of ``net2790``, 107 gates on one BUFx10 (``place2790``) that placement's buffering made, and the route's second
pass moved them from just under the limit to 325.8 ps at worst. The post-route stage counts such pins but repairs them
only in its first round, and does not stop on them. Shift mode was met, so the shift rounds did nothing. The final
stage and the views followed (``make final views`` ended at 18:40 UTC).

First sign-off and project checks
---------------------------------

``signoff run signoff/tisza_mae.toml`` in the clone (18:41 UTC, own ``--out``, views not committed) gave SIGNOFF FAIL:
28 checks passed, ``electrical`` and ``rebuilt`` failed. ``electrical``: slew over 320 ps on 2 pins at SS (320.2 ps)
and 23 at FF (325.8 ps), the same pins in both modes, all sinks of ``net2790``. ``rebuilt``: the models differ from
release 1.3's committed ones (the ``clk`` pin's SS ``min_clock_tree_path`` is 239.3 / 255.8 ps rise / fall against
225.0 / 238.5 ps, because the staged branches no longer arrive early), as expected for views not committed. Its
figures beside release 1.3's:

================================ =========================== ===========================
Figure (sign-off unless named)   Release 1.3                 Release 1.4 run
================================ =========================== ===========================
setup, func, SS / TT / FF        +44.3 / +149.1 / +199.7 ps  +42.6 / +156.6 / +207.0 ps
setup, shift, SS / TT / FF       +525.9 / +611.7 / +658.8    +526.8 / +611.0 / +658.8 ps
hold, both modes, SS / TT / FF   +20.4 / +11.3 / +4.3 ps     +22.3 / +11.1 / +2.6 ps
``clock_power_mw``               4.423                       4.422
``power_mw``                     98.227                      98.227
``cell_area_um2``                7,523.0                     7,524.3
IR drop, VDD / VSS               8.4 mV at worst             8.37 / 4.61 mV (1.20% / 0.66%)
mean ``clk`` insertion at SS     285.5 ps (244.0 to 309.9)   285.8 ps (256.4 to 309.7), check-clock-insertion
port registers (check-clock)     252.7 to 301.9 ps: 14 early 264.4 to 299.9 ps, within 256 to 316 ps: pass
hold cells                       1,111                       1,128 (103 D, 965 logic, 60 SI)
================================ =========================== ===========================

``make signoff-checks`` in the same clone: ``check-floorplan`` fails on utilization (52.9%, 16,763 of 31,659 um2) as in
release 1.3; ``check-slices``, ``check-lef`` (529 pins), ``check-reset-x``, ``check-scan-shift`` (16 chains),
``check-vt`` (0% SLVT), ``check-clock``, ``check-clock-loads`` (847 tree cells, none that drives nothing),
``check-clock-insertion``, ``check-scan-enable`` (2,168.5 ps at worst against 5.5 ns), ``report-clock-tree`` and
``report-hold-cells`` (1,128 within 1,198) pass. ``report-clock-power`` failed the first time because sign-off's
activity was not in its default folder, and run again with the activity of this sign-off run it passed: 4.4220 mW,
equal to sign-off's, of which tree buffers 1.729 mW (783 cells, 730 of them BUFx6f, 4 the staged BUFx2), gates 0.060
(64), wires 0.829, register pins 1.188 and macro pins 0.207.

The first ``make signoff-checks`` found the post-route stage's stamp out of date and started that stage again; it was
stopped after a minute. The clone had been pulled to ``0bf24f9`` while its ``make`` was running, and make had read
the Makefile of ``7306cfc``, whose post-route inputs lack ``flow/clock_trunk.tcl``, so the stamp it wrote named fewer
files. The stage had run the new scripts (they are read when a stage starts), so its outputs were kept, the rewritten
stamp stood, and the stage's database was touched to stand after it; the second ``make signoff-checks`` rebuilt
nothing. A release run should not be pulled while make runs.

A second clone at the same time tried the layer range M5 to M7 in every routing stage with the trunk's guides
(``c80d4f7``, not on main): global route setup +10.4 ps, hold +4.0 ps, overflow 0, 148 cells added by repair; its
detailed route reached 14,263 and 1,912 violations in two iterations and was stopped, because the two routes together
held 44.7 GB of the machine's 47 GB.

Slew after the last route
-------------------------

``7894ce4`` changes the post-route stage (specification, Hold repair; design review, R3). A round after the first now
also runs where the extraction before it breaks a slew or capacitance limit, repairs the broken limits with
``repair_design`` at 20% margin, and then reads the hold misses. A third functional round follows the second, and the
stage ends with ``flow/electrical_check.tcl`` in both modes on its last extraction, which stops the stage on any
broken limit. On the first final database above (23 pins over the limit) the check reported 23 and failed, and a
probe of ``repair_design`` on it at 4 threads (not committed) found 5 nets over a 10% margin (6 buffers) and 15 over a
20% margin (26 buffers). ``make check-selftest`` runs the check on a copy of the final database whose widest buffered
net's driver is swapped for HB1xp67 (``1c3f0e7``; on this run's final database, 100 broken limits). The first two
rounds run as before where no limit is broken, and both had read none.

The release clone was pulled to ``7894ce4`` with no make running, and the new rounds were run by hand with make's own
recipe lines from the third round on (``make -f Makefile -f`` a file that holds those lines, kept outside the
repository), on the first and second rounds' databases of ``0bf24f9``; the same lines then wrote the stage's stamp,
which ``make final views`` accepted. The stopped restart of the stage described above had overwritten the first
round's report, log and time file (not its database), so its report and time lines were restored from the stage's
combined report of ``0bf24f9``, and its log is lost.

- Third functional round (from 20:05 UTC): 23 violations read, ``repair_design`` found 15 slew violations and inserted
  25 buffers in 15 nets, no hold miss after it, whole-block route 2,373 s at 12 threads (0 violations, 25.8 GB); setup
  +47.0 ps at SS, hold +17.8 ps at SS and +3.1 ps at FF, 0 slew and capacitance violations.
- Shift rounds: shift mode met at both corners with no broken limit, so neither ran (44 s and 45 s).
- Checks on the last extraction: functional timing met; 0 broken limits in functional and in shift mode.
- ``make final views``: final stage 199 s, GDS 12 s, views, ended at 20:58 UTC. The LEF abstract equals release 1.3's.

Sign-off of release 1.4
-----------------------

The timing models were committed (``edfb72b``) and pulled into the clone. ``signoff run signoff/tisza_mae.toml
--record`` there (own ``--out``, 21:00 UTC) gave SIGNOFF PASS with 29 checks passed (frozen, antenna, levels, faults
and record not applicable) and wrote ``runs/signoff.csv`` (``48eca2a``, where ``clock_port_registers`` also left
``signoff/pending``). ``signoff run --release`` at ``48eca2a`` in the same clone:
SIGNOFF PASS, 30 checks (``record`` 17 of 17). ``make signoff-checks`` ran beside the first on the same database.

================================ =========================== ===========================
Figure (sign-off unless named)   Release 1.3                 Release 1.4
================================ =========================== ===========================
``clock_power_mw``               4.423                       4.420 (goal at most 5.42)
``power_mw``                     98.227                      98.225 (goal below 100.5)
sequential, combinational, mW    8.221, 8.745                8.219, 8.748
macros, leakage, mW              76.838, 1.349               76.837, 1.349
``cell_area_um2``                7,523.0                     7,526.5 (goal below 7,758.6)
synthesized, placed cells        54,432, 56,724              54,432, 56,765
wire length                      425,627 um                  427,169 um
setup, func, SS / TT / FF        +44.3 / +149.1 / +199.7 ps  +45.1 / +156.2 / +208.1 ps
setup, shift, SS / TT / FF       +525.9 / +611.7 / +658.8    +527.0 / +611.4 / +658.8 ps
hold, both modes, SS / TT / FF   +20.4 / +11.3 / +4.3 ps     +22.6 / +11.3 / +3.3 ps
worst slew, SS                   not recorded                265.1 ps (limit 320 ps)
mean ``clk`` arrival, SS / FF    285.5 / 186.5 ps            285.5 / 186.5 ps
register clock pins at SS        244.0 to 309.9 ps           256.6 to 309.3 ps (check-clock-insertion)
port registers (check-clock)     252.7 to 301.9 ps; 14 of    264.0 to 299.4 ps, within 256 to 316 ps: pass;
                                 693 early: fails            sign-off's port skew 21.5 ps (at most 44.5 ps)
hold cells                       1,111 (94 D, 939 logic,     1,128 (103 D, 965 logic, 60 SI, 0 macro)
                                 77 SI, 1 macro)
clock-tree cells (``clk``)       826 (135.7 um2), 64 gates   830 (135.7 um2), 64 gates, none that drives nothing
``scan_en`` tree at SS           128 to 2,161 ps             128 to 2,137 ps to 7,334 scan flops, 519 to 1,408 ps
                                                             to 64 clock gates (budget 5.5 ns)
utilization (check-floorplan)    52.94%                      52.95% (16,765 of 31,659 um2): fails 54% within one
                                                             point
IR drop, VDD / VSS               8.4 mV at worst             8.37 / 4.61 mV (1.20% / 0.66%)
DRC, LVS                         0 judged; 7 of 7            0 in the judged rules (28,735 markers in 14 rules
                                                             that are not judged); 7 of 7
================================ =========================== ===========================

``make signoff-checks``: ``check-floorplan`` fails on utilization as in release 1.3; ``check-slices``, ``check-lef``,
``check-reset-x``, ``check-scan-shift`` (16 chains: 13 of 478 and 2 of 477 flops on ``clk``, 166 on ``ring_clk``),
``check-vt`` (0% SLVT), ``check-clock``, ``check-clock-loads``, ``check-clock-insertion``, ``check-scan-enable``,
``report-clock-tree``, ``report-hold-cells`` (1,128 within 1,198) and ``report-clock-power`` pass. The clock group is
4.4203 mW, equal to sign-off's: tree buffers 1.729 mW (783 cells, 730 of them BUFx6f and 4 the staged BUFx2), gates
0.060 (64), wires 0.827, tree and gate inputs 0.410, register pins 1.188 and macro pins 0.207.

``make report-hold-causes`` on the same database: of the 1,128 hold cells' need of 27.9 ns (251 sampled), the repair
margin is 91%, clock OCV 38%, leaf skew 12% and data OCV 10%, with the intrinsic part at -51% (release 1.3: 80%, 32%,
21%, 9% and -43% of 32.0 ns).

The timing models' ``clk`` arcs (``write_timing_model`` on the final database, rise / fall) are in the integration
manual, Release 1.4: the shortest ones are 8 to 18 ps longer than release 1.3's and the longest up to 2.4 ps shorter,
because the staged branches no longer arrive early. The layout picture is ``runs/release_1_4.png``.

Where main stands
-----------------

Main is release 1.4: the branch stage, the trunk's guides and the post-route stage of ``7894ce4``; its views and
figures are this run's, and a rebuild at one go from a clean clone of ``4f47a24`` reproduced them (below). The release
run itself was not built at one go from one commit: its stages up to the clock tree ran at
``b5f5f6b`` (the same inputs as ``0bf24f9``, which make's content stamps accepted), its routing and the first two
post-route rounds at ``0bf24f9``, and the rest at ``7894ce4``, whose changes leave the earlier stages and those two
rounds as they ran. ``make final views`` at ``f5d4521`` in the release clone rebuilt nothing (the post-route stage's
stamp was written by the hand-run lines above).

A rebuild at one go followed: ``make signoff`` in a clean clone of ``4f47a24`` with an empty build folder and an empty
HOME, from 21:42 UTC. Its synthesis netlist and its floorplan, placement, clock-tree, global-route and detailed-route
databases, every post-route round's database and the final database are equal byte for byte to the release run's
(SHA-256; the SPEF and GDS files differ in their date lines), and so are the LEF abstract and both timing models to the
committed views. Detailed route 3,984 s, post-route rounds 3,133, 3,347 and 3,108 s. Its ``signoff run`` gave SIGNOFF
PASS, 30 checks (``record`` 17 of 17), and its project checks passed but ``check-floorplan`` (utilization), so make
ended with status 2 at 02:31 UTC, after 4 h 49 min.

Open
----

- Utilization 52.95% against 54% within one point (``signoff/pending``), as in release 1.3.
- Why the global router leaves its clock layer range on the trunk and on short pieces of six other clock nets.
- The router's incremental-route markers, which make every post-route round route the whole block again (run record
  *Release 1.3*); each round then moves wires that no repair touched, which the 20% margin of the later rounds and the
  stage's closing check now cover.
