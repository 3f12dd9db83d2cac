# Tisza-MAE

Tisza-MAE is the instance mask assembly engine of a segmentation NPU. It takes up to 64 detected instances a frame
(32 INT8 mask coefficients, a box, a class and a score each) and 32 INT8 prototype planes at quarter resolution, and
writes the frame's label map as 8-bit instance IDs, one 32 by 32 tile at a time. For each tile and each instance whose
box meets it, the engine forms 100 logits as 32-term dot products, maps them through a sigmoid table, upsamples
bilinearly by four, crops to the box, thresholds, and arbitrates every pixel against the stored label. The block is
hardened flat as `tisza_mae` on ASAP7 at 1.125 GHz (889 ps) at SS, with ten SRAM macros.

![routed layout](runs/release_1_5.png)

## Targets and results

Main is release 1.5: release 1.4's RTL, outline, pins, floorplan, supply grid, clock tree and post-route stage, with a
set of spare cells for metal-only changes (specification, Spare cells): three groups of 40 scan flops and 110 gates
near the ring node, the configuration crossing and the instance ingest, added after global placement, tied low and
stitched into the chains and trees of their clocks (`16b7890`), with `make check-spares` to hold a database to the
plan (`2c1c782`). With them the cells and macros fill 53.19% of the core, within the utilization target that releases
1.2 to 1.4 missed. The figures below are release 1.5's, from its release run (`runs/release_1_5.rst`): a clean clone
of `16b7890` with an empty build folder and an empty HOME, built by `make final views` in one go (3 h 43 min), whose
final stage was run again at `59ecdd0` after sign-off's netlist reads had refused the spare ties' nets, which bore
their cells' names. `signoff run --record` in the same clone at `7b3f086` gave SIGNOFF PASS with 29 checks and wrote
the record of figures, and `signoff run --release` at `7b3f086` gave SIGNOFF PASS, 30 checks. The
project's checks (`make signoff-checks`) all pass, and `signoff/pending` is empty, so release 1.5 is signed off.
`runs/` has the records of the runs and `runs/runs.rst` their table.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| throughput | 128 cycles per instance-tile | 128 on the workload, 128 on one-pass tiles | bench `test=workload`, `test=one_pass` |
| bit-exact to the model | every label beat | 12 of 12 bench runs pass | sign-off `bench` |
| logit latency | at most 13 cycles | 12 (assertion in every run) | bench |
| coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, in CI |
| mutants | 85% caught, 70% in control | 29 of 30, 18 of 20 | sign-off `mutants`, in CI |
| size | about 50,000 cells | 54,432 synthesized, 57,231 placed after routing, 450 of them spare cells and 54 their ties | sign-off `size` |
| setup, 889 ps clock | met at every corner, 5% OCV, 27 ps uncertainty | func +38.8 ps SS, +156.0 ps TT, +209.5 ps FF; shift +535.2 ps SS | sign-off `slack` |
| hold | met at every corner | func +18.1 ps SS, +9.5 ps TT, +3.8 ps FF; shift +11.6 ps SS, +9.5 ps TT, +3.8 ps FF | sign-off `slack` |
| utilization | 54% within one point | 53.19% (7,701 um2 of cells and taps, 78 um2 of them the spare set, and 9,138 um2 of macros: 16,839 of 31,659 um2) | `make check-floorplan` on the final database |
| outline | frozen at RTL freeze | die 258.12 by 129.06 um (33,313 um2), core 253.80 by 124.74 um | sign-off `goals`, `make check-floorplan` |
| routing | no violations, M2 to M7 | 0 router violations, no open or short, overflow 0 | sign-off `routing` |
| DRC, LVS | clean | DRC 0 violations in the judged rules; LVS 7 of 7 | sign-off `drc`, `lvs` |
| static IR drop | at most 3% a rail | 8.37 mV (1.20%) on VDD, 4.61 mV (0.66%) on VSS | sign-off `ir` |
| power | reported | 98.3 mW on the workload, 76.8 mW of it macros, 4.44 mW clock | sign-off `power` |
| clock tree | port registers within 30 ps of the mean arrival | 693 port registers from 259.3 to 291.6 ps about a mean of 280.3 ps at SS, all within 30 ps (sign-off's port skew 20.9 ps against its bound of 44.5 ps) | sign-off `clocks`, `make check-clock` |
| SLVT share | at most 35% | 0% | `make check-vt` |
| byte slices | every slice register in its band | 0 of 1,808 outside | `make check-slices` |
| scan | 16 chains, 15 on `clk` | 16 chains, shift passes through all on the final netlist; `scan_en` reaches every enable within 2,443 ps at SS, against 5.5 ns | `make check-scan-shift`, `make check-scan-enable` |
| reset, four-state | no control output unknown | pass | `make check-reset-x` |
| hand-off LEF | pins in order on north and south, supplies on M7, M8 and M9 free | pass; the file equals releases 1.2's to 1.4's | `make check-lef` |
| equivalence and RTL proof | proved | equiv 6 of 6, rtl 6 of 6, gate simulation 24 of 24 | sign-off `equiv`, `rtl`, `gatesim` |

Release 1.2's own targets, against release 1.1 (`8f8824d`, signed off), and where releases 1.3 to 1.5 stand on them
(release 1.4's own target is the port-register row, release 1.5's the utilization row):

| Target | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 | Release 1.5 | Goal | Run |
|---|---|---|---|---|---|---|---|
| clock power | 6.780 mW | 4.456 mW (65.7%) | 4.423 mW | 4.420 mW | 4.438 mW | at most 80%, 5.42 mW | sign-off `goals` (`clock_power_mw`) |
| power | 100.525 mW | 98.262 mW | 98.227 mW | 98.225 mW | 98.340 mW | below 100.5 mW | sign-off `goals` (`power_mw`) |
| cell area | 7,758.7 um2 | 7,533.6 um2 | 7,523.0 um2 | 7,526.5 um2 | 7,600.3 um2, 78 um2 of it spare cells | below 7,758.6 um2 | sign-off `goals` (`cell_area_um2`) |
| hold cells | 2,396 | 1,106 | 1,111 | 1,128 | 1,097 | at most 1,198 | `make report-hold-cells` |
| `clk` tree cells that drive nothing | 542 | 0 (827 cells, 71 clock gates) | 0 (826 cells, 64 clock gates) | 0 (830 cells, 64 clock gates) | 0 (830 cells, 64 clock gates) | none | `make check-clock-loads` |
| mean `clk` insertion at SS | 354.0 ps | 294.6 ps, LVT only | 285.5 ps, LVT only | 285.5 ps, LVT only | 280.3 ps, LVT only | at most 300 ps | `make check-clock-insertion` |
| port registers | within 30 ps | within 30 ps | 14 of 693 at 31.2 to 32.8 ps | within 30 ps (264.0 to 299.4 ps) | within 30 ps (259.3 to 291.6 ps) | within 30 ps | `make check-clock` |
| setup, func, SS / TT / FF | +5.8 / +104.0 / +155.4 ps | +25.9 / +141.2 / +188.8 ps | +44.3 / +149.1 / +199.7 ps | +45.1 / +156.2 / +208.1 ps | +38.8 / +156.0 / +209.5 ps | no worse | sign-off `slack` |
| hold, SS / TT / FF | +24.0 / +14.1 / +7.0 ps | +18.6 / +10.2 / +4.1 ps | +20.4 / +11.3 / +4.3 ps | +22.6 / +11.3 / +3.3 ps | +18.1 / +9.5 / +3.8 ps (shift SS +11.6 ps) | met | sign-off `slack` |
| utilization | 53.7% | 52.98% | 52.94% | 52.95% | 53.19% | 54% within one point | `make check-floorplan`: missed in releases 1.2 to 1.4, met in 1.5 |

Release 1.5's own targets, against release 1.4:

| Target | Release 1.4 | Release 1.5 | Run |
|---|---|---|---|
| spare cells for a metal-only change of release 1.1's kind | none | 3 groups of 40 scan flops and 110 gates, with 54 ties, 77.9 um2, placed among the registers of the ring node, configuration crossing and instance ingest, every flop on its clock's tree and in a chain | `make check-spares` on the final database |
| utilization | 52.95%: missed | 53.19%: met | `make check-floorplan` on the final database |

Release 1.3's own targets, against release 1.2:

| Target | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|
| 16-lane pass rate | 205 cycles a pass, 2 more a tile; 205.25 on the workload | 200p for p passes a tile; 200 on the workload | `make bench-lanes16` (`pass_rate`, `workload`) |
| `PENDING` through a core reset | 1 for a read or two in about one reset in four | 0 on every read, 32 resets | bench `pending_core_reset` |
| `STATUS` around a ring reset | `FRAMES` and `BUSY` 0 at R3, and at E1 and E2 after a late frame | the core's values on every answered read, 24 resets | bench `status_resets` |
| `scan_en` | no timing in any mode | stable one shift cycle before a capture edge and after it; tree 2,161 ps at SS | `make check-scan-enable` |

The run's notes are in `runs/release_1_5.rst`; earlier releases' are in `runs/release_1_0.rst` to
`runs/release_1_4.rst`.

## Releases

| Release | Commit | Signed off | Open |
|---|---|---|---|
| 1.5 | `7b3f086` (flow `16b7890` and `59ecdd0`, views `4958cd1`, record `7b3f086`) | yes: SIGNOFF PASS, 29 checks, in `signoff run --record` in the release run's clean clone (`runs/release_1_5.rst`), and 30 checks in `signoff run --release` at `7b3f086`; every project check passes | nothing in `signoff/pending`; the items under Known weaknesses below |
| 1.4 | `48eca2a` (flow `7894ce4`, views `edfb72b`, record `48eca2a`) | no: SIGNOFF PASS, 29 checks, in `signoff run --record` in the release run's clean clone (`runs/release_1_4.rst`), and 30 checks in `signoff run --release` at `48eca2a`; every project check passes but `check-floorplan` | `signoff/pending`: utilization 52.95% against 54% within one point; the items under Known weaknesses below |
| 1.3 | `862b222` (RTL `8175171`, post-route stage `fa69acb`, views `91409e2`, record `862b222`) | no: SIGNOFF PASS, 29 checks, in `signoff run --record` in the release run's clean clone (`runs/release_1_3.rst`), and 30 checks in `signoff run --release` at `862b222`; every project check passes but `check-floorplan` and `check-clock` | `signoff/pending`: utilization 52.94% against 54% within one point, 14 port registers 31.2 to 32.8 ps from the mean `clk` arrival against 30 ps; the items under Known weaknesses below |
| 1.2 | `8310eb5` (flow `b1b2e8e`, views `427a2b0`, record `7cc5210`) | no: SIGNOFF PASS, 29 checks, in a full `signoff run --record` in the release run's clean clone (`runs/release_1_2.rst`); every project check passes but `check-floorplan` (utilization); `make signoff` and `signoff run --release` at `8310eb5` in the same clone: SIGNOFF PASS, 30 checks | utilization 52.98% against 54% within one point; the three faults that release 1.3 repairs |
| 1.0 | `05c2b79` | yes: `make signoff` and `signoff run --release` give SIGNOFF PASS, and every project check passes; rebuilt from a clean clone of `c5ec114` on 2026-12-24 with the same figures (`runs/release_1_1.rst`) | nothing in `signoff/pending`; the items under Known weaknesses below |
| 1.1 | `8f8824d` (ECO scripts `6cc6cc9`, views `37e11c5`) | yes: `signoff run --release` gives SIGNOFF PASS, 31 checks, and every project check passes; `make signoff` at one go at `8f8824d` in the clean clone (release 1.0's build of `c5ec114` carried over, make rebuilt nothing) gave SIGNOFF PASS for both releases and passed every project check | nothing in `signoff/pending`; the items under Known weaknesses below |

Release 1.1 adds the `MIN_SCORE` register (interface manual, Register ring) as an ECO on release 1.0's routed
database: at `8f8824d` main builds release 1.0 unchanged, `eco/release_1_1.patch` carries the RTL, model and bench
change into a copy under `build/release_1_1/src`, and the ECO stage adds 40 flip-flops and 108 gates by query,
stitches them into chains of their own clock, places them in free sites with every start cell locked, routes, extracts
and repairs (`signoff/tisza_mae_1_1.toml` judges it, with a `[frozen]` table and goals of its own). The block has no
spare cells, so this ECO changes the base layers as well as the metal; later releases should carry a spare set near
the configuration registers so that such a change can stay metal-only (specification, Release 1.1).

Releases 1.0 and 1.1 are rebuilt and signed off from commit `8f8824d`, where `make signoff` builds release 1.0 from an
empty build folder, then release 1.1 by the ECO on its database, and signs off both:

    git checkout 8f8824d
    make signoff                                   # release 1.0, then release 1.1's ECO, views and checks
    signoff run signoff/tisza_mae.toml --release
    signoff run signoff/tisza_mae_1_1.toml --release

The sign-off lock of that time held the locked limits alone, and so does the present one. During release 1.2 it also
held release 1.1's bench, so at `8f8824d`, whose bench is release 1.0's, and at `8310eb5`, the `lock` check passes only
against the lock of its time. Release 1.1's ECO scripts, patch and configuration are also kept in `eco/`, which main's
build and CI do not read; they run at `8f8824d`.

From release 1.2 on, main's RTL, model, bench and `design.json` are those of release 1.1 (the patch applied), and the
1.1 targets have left main's Makefile. Release 1.2 is rebuilt at `8310eb5`, and release 1.3 from a clean clone of
`93074f5` by `make signoff` (about 2 h at 8 threads) and `signoff run signoff/tisza_mae.toml --release`. Release 1.4 is
built from a clean clone of `48eca2a` by `make signoff` and `signoff run signoff/tisza_mae.toml --release` (4 h 49 min
at 8 threads: detailed routing 66 min and three whole-block routes of 52 to 56 min in the post-route stage); its
release run went through those stages in steps over three commits, whose later changes leave the earlier stages as
they ran (`runs/release_1_4.rst`), and `make signoff` in a clean clone of `4f47a24` with an empty HOME then rebuilt it
at one go in 4 h 49 min, every database and view equal byte for byte to the release run's. Release 1.5 is built from a
clean clone of `7b3f086` or later by `make signoff` and `signoff run signoff/tisza_mae.toml --release`. Its release
run built every stage at one go from `16b7890` in 3 h 43 min at 8 threads (detailed routing 65 min, two whole-block
routes of 53 and 56 min in the post-route stage), and then the final stage, GDS and views again at `59ecdd0`, which
changes the final stage alone; a build at one go from `59ecdd0` or later has not been run (`runs/release_1_5.rst`).
`views/` holds release 1.5's LEF abstract and timing models.

## Status

Closed: specification, interface manual and design review; reference model; the RTL of every unit, frozen with the
outline, and the label-tile hand-over that lets one-pass tiles run at 128 cycles; the self-checking bench with twelve
runs; constraints for both modes; the Tcl flow through GDS, with scan, clock tree, byte-slice placement, hold repair in
both modes at global route and a post-route stage that routes the block again after a repair; the project's own
checks; hand-off views built as one set with a manifest (`make views`), the LEF abstract and SS and FF timing models
committed in `views/`; the integration manual (`doc/integration.rst`); release 1.1 as an ECO (at `8f8824d`), with its
review rows, bench cases, views and run record; release 1.1's function on main; CI (`make ci`, 19 minutes in a clean
clone of `0259d40` with an empty HOME, beside `make check-selftest` in the release clone; later commits change documents
only).

Release 1.2: the baseline of release 1.1's clock power, tree and hold cells (`runs/release_1_2.rst`); the clock tree
designed and reviewed (specification, Clock tree; design review, Release 1.2) and built by the flow
(`flow/clock_tree.tcl`, `flow/cts.tcl`), with the hold repair's margins set from the measured gap; a post-route stage
in two rounds a mode whose second round mends the extraction's misses with one cell an endpoint (review rows R1 and
R2); the release run with its views and record (`runs/release_1_2.rst`). Two earlier attempts are recorded beside
it: the first run (`6704d54`, insertion 304.6 ps, 1,212 hold cells, routed) and the BUFx24 variant (stopped at the
clock-tree stage).

Release 1.3: the three repairs of the RTL with a bench test each that fails on release 1.2's RTL (`pass_rate`,
`pending_core_reset`, `status_resets`; `runs/release_1_3.rst`), the 16-lane bench in CI, `make check-scan-enable` and
the integration manual's rule for `scan_en` around a capture, the interface manual's rules for the crossings, clocks,
first window, instance rate and `FRAME_TILES` changes, and the release run with its views and record.

Release 1.4: the cause of release 1.3's port-register miss found (one branch left 26.1 ps early), the clock-tree
stage's branch stage that mends it (`b5f5f6b`), the trunk's own guides that keep it off M4 (`7306cfc`, `0bf24f9`;
specification, Clock tree), the post-route stage's repair of limits that its own routes break and its closing check
(`7894ce4`; specification, Hold repair; design review, R3), and the release run with its views and record
(`runs/release_1_4.rst`): every port register within 30 ps of the mean `clk` arrival, mean insertion 285.5 ps; it passes
the sign-off command and every project check but `check-floorplan` (utilization, listed), so it is not signed off.

Release 1.5: the spare set (`16b7890`; specification, Spare cells; integration manual, Spare cells), `make
check-spares` with its fault case (`2c1c782`), the final stage's renaming of nets that bear an instance's name
(`59ecdd0`), and the release run with its views and record (`runs/release_1_5.rst`): utilization 53.19%, every
project check passes and `signoff/pending` is empty; signed off.

Open: nothing is listed in `signoff/pending`. The clock-gating check at the clones of `upsampler.lanes_gate` (review
row C6) has no margin of its own; in the release run it is within the block's worst setup slack, +38.8 ps at SS. Why the global router leaves its clock layer range on the trunk, and on short pieces of
six other clock nets, was not found; the trunk's guides work round it.

Known weaknesses, not failing any check (those of the ECO concern release 1.1 at `8f8824d`):

- Release 1.2's tree builder puts at most 15 sinks on a leaf of its H and clusters only nets of 200 sinks or more, so
  small branches get a leaf buffer for every 8 to 10 registers, and the branch means still spread by about 50 ps
  after the roots are sized, because the largest branches keep one more level (`runs/release_1_2.rst`).
- The ratio of extracted to estimated insertion is not stable: 0.887 for release 1.1's tree, 0.985 for release 1.2's
  first run, 0.934 for its release run and 0.905 for release 1.3's (285.5 ps on the final database against 315.6 ps
  estimated at the clock-tree stage), so the clock-tree stage's estimate bounds the insertion only loosely.
- `make report-hold-causes` still computes its what-if rows with release 1.1's repair margins (12 ps, and 20 ps more at
  the macros), not release 1.2's 4 ps and 10 ps; its split of the need by cause does not depend on them.
- A post-route round that changes the netlist routes the whole block again (2,987 s at 12 threads for 14 hold cells in
  release 1.3's release run), because the router's incremental route on this block left 199 spacing markers between
  clock wires and the rails that it did not clear (`runs/release_1_3.rst`); the cause inside the router was not found.
  The full route changes every net's parasitics, so a round's margin must cover the route's own noise: in release
  1.4's run the second round's route took one net 5.8 ps over the slew limit, which the third round then repaired
  (`runs/release_1_4.rst`).
- The new report and check scripts repeat a few lines of library loading and database checks from the older ones
  (`scripts/check_clock_tree.tcl`, `scripts/check_clock.tcl` and `scripts/check_scan_enable.tcl`,
  `scripts/report_clock_tree.tcl` and `flow/views.tcl`), and `flow/electrical_check.tcl` opens as
  `flow/timing_check.tcl` does; the latter is an input of the global-route stage, so it was left unchanged.

- Release 1.0's post-route ECO routes with every start net free, so a few nets take 30 to 60 minutes and 24 GB while
  the router walks the whole die (`runs/eco_stage.rst`). Release 1.1's ECO holds the start nets' wires as fixed shapes
  instead (`eco/hold_wires.tcl` at `8f8824d`): 745 s and 11.5 GB for 225 nets, against 3,403 s and 25.5 GB. The router does not
  judge one fixed shape against another or a fixed wire's line end, so the nets at the new cells are freed, and a
  clean route is checked by the router's own checker over the new wires' box (86 s, 13.3 GB) and routed again with
  the held nets that it names freed (one net, 701 s); the first gap gave 25 LVS shorts and the second 4 routing
  markers before they were closed (`runs/release_1_1.rst`). The check reads one box around all new wires, so an ECO
  spread over the die would check the whole die (268 s and 34 GB at 8 threads). In the held-wire route the block's
  bounding box grows to x = 0, which widens the LEF abstract's obstructions by 0.325 um at the west edge; the cause
  was not found.
- Hold repair adds 1,097 cells: 941 in front of logic gates, 95 at a flop's D, 60 at a scan input and 1 at a macro pin
  (`make report-hold-cells` on release 1.5's final database). On a
  sample of 253 of them, the repair margin is the largest part of the 28.5 ns need (89%), ahead of clock OCV (36%),
  leaf skew (13%) and data OCV (10%), with the intrinsic part at -48% (`make report-hold-causes` on the same
  database).
- Hold at FF is +3.8 ps in both modes, the least margin at any corner (sign-off `slack`, `runs/release_1_5.rst`).
- The spare set's tie nets are named as their tie cells by `flow/spares.tcl`, which the final stage mends by renaming
  them (`runs/release_1_5.rst`, Names of the spare ties); the placement script was left as it ran, so that release
  1.5 rebuilds as it was.
- The spare flops load the clock trees: clock power 4.438 mW against release 1.4's 4.420 mW, and `scan_en` reaches
  its farthest enable in 2,443 ps at SS against 2,137 ps.
- A tile that no box meets can pause the label writes of the next tile with passes by up to 128 cycles at full rate,
  because that tile's window starts to load only after the last pass before has read its own window (76 cycles at 32
  lanes) and its first pass then follows the drain. The label port idles for at most 8 of those cycles (design review
  H3, H4).
- At `8f8824d`, the ECO scripts in `eco/` repeat parts of `flow/route_eco.tcl` (pin sets of nets, the wire teardown, the router's
  retry on DRT-1231), because the released flow's scripts stay unchanged so that release 1.0 rebuilds as it was.
- Three mutants survive with reasons in `runs/bench_mutants.rst`: two unused macro reads and release 1.0's survivor 93,
  which copies the status snapshot on every `ring_clk` edge and shows only at clocks slower than the interface manual
  allows.
- With Verilator's random initial values (`+verilator+rand+reset+2` with `+verilator+seed+2`, `3` or `6`), RTL
  assertions in the upsampler fire at time 0, before reset has acted; the bench's runs use seeds where they do not, and
  the netlists' gate simulation, which has no assertions, starts from random values and passes.
- The bench's note on pass orders prints its expected pauses for 32 lanes also in the 16-lane run; it is a printed
  note, not a check.
- The status tests also run `clk` at 5 ns, beyond the 2 ns that the interface manual allows; they pass there too.
- The macros' timing views are typical only; sign-off notes that paths through them are estimates, and their power is
  the 3 mW each that the limits assume.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, design review, integration manual |
| `model/` | bit-exact reference model (Python) |
| `rtl/` | the RTL, one module per file, and `rtl/models/` with the macros' simulation models |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, `crossings.sdc`) and the pin-order file |
| `flow/` | the Tcl flow, a file a stage, driven by the `Makefile` |
| `scripts/` | the flow's helpers and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items (`pending`) |
| `views/` | the committed hand-off views written by `make views`: LEF abstract and SS and FF timing models (release 1.5's) |
| `tests/` | model self-test, unit benches, test cases and check inputs |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | release 1.1's ECO scripts, patch and sign-off configuration, which run at `8f8824d`; main's build and CI do not read them |

## Tools

The project needs the `signoff` command (version 1.6d), which is the sign-off of this block, together with Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make. The ASAP7 libraries and
macro views are read from the OpenROAD flow's platform folder (`$FLOW_HOME/platforms/asap7`); none of its files are
copied here.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the test command of continuous integration: `make ci` |
| `make ci` | model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan and spare checks, and the 16-lane bench (`make bench-lanes16`) |
| `make bench-lanes16` | the top-level bench on a 16-lane copy of the RTL: the pass-rate test and the workload at 200 cycles a pass |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make route` / `make eco` / `make final` | clock tree, routing, post-route ECO, fill, GDS |
| `make views` | the hand-off set in `build/views`: GDS, LEF abstract, SS and FF Liberty, netlist, SPEF a corner, SDC a mode, pin order, slice script and `MANIFEST.txt` |
| `make signoff` | the whole flow from a clean checkout, a full `signoff run` and the project's own checks on the final database |
| `make report-clock-power`, `make report-hold-causes` | the clock group's power split by part of the tree; the hold cells' need split into skew, OCV, margin and the rest |
| `make check-clock-loads`, `make check-clock-insertion` | no clock-tree cell that drives nothing; `clk` mean insertion at SS at most 300 ps with LVT clock cells |
| `make check-lef`, `make check-floorplan`, `make check-slices` | the hand-off abstract, the outline and floorplan, the byte slices |
| `make check-spares` | the spare set (specification, Spare cells): counts by group, clock and master, place, clocks, chains and ties |
| `make check-scan-enable` | `scan_en`'s tree timed at SS from the pin to every scan-flop and clock-gate enable, against the 5.5 ns of the integration manual, Shift mode |
| `make report-clock-tree`, `make report-hold-cells` | the clock tree's levels, insertion and skew at SS and FF; the hold cells by where their paths continue, against the limit of 1,198 |
| `make check-selftest` | every project check, and the post-route stage's closing slew and capacitance check, on its bad input, each of which must fail |

`build/` holds every generated file and is never committed.
