# Tisza-MAE

Tisza-MAE is the instance mask assembly engine of a segmentation NPU. It takes up to 64 detected instances a frame
(32 INT8 mask coefficients, a box, a class and a score each) and 32 INT8 prototype planes at quarter resolution, and
writes the frame's label map as 8-bit instance IDs, one 32 by 32 tile at a time. For each tile and each instance whose
box meets it, the engine forms 100 logits as 32-term dot products, maps them through a sigmoid table, upsamples
bilinearly by four, crops to the box, thresholds, and arbitrates every pixel against the stored label. The block is
hardened flat as `tisza_mae` on ASAP7 at 1.125 GHz (889 ps) at SS, with ten SRAM macros.

![routed layout](runs/route_final.png)

## Targets and results

Figures come from the runs named; `runs/` has their records and `runs/runs.rst` the table of runs. The latest full
sign-off run (`runs/route_final.rst`) is on the flow of commit `01fe696`, with every check in both
modes. Its verdict is SIGNOFF OPEN: 29 checks pass, and the one that fails, hold in shift mode on two scan-chain
heads, stands in `signoff/pending`. The block is therefore not signed off.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| throughput | 128 cycles per instance-tile | 128 | bench `test=workload`, route_final sign-off |
| bit-exact to the model | every label beat | 12 of 12 bench runs pass | sign-off `bench` |
| logit latency | at most 13 cycles | 12 (assertion in every run) | bench |
| coverage | 90% of lines and branches | 99.8% and 99.8% | sign-off `coverage`, in CI |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | sign-off `mutants`, in CI |
| size | about 50,000 cells | 54,101 synthesized, 58,280 placed after routing (61,714 with taps and physical cells) | route_final |
| setup, 889 ps clock | met at every corner, 5% OCV, 27 ps uncertainty | +8.5 ps SS, +139.1 ps TT, +178.8 ps FF (func) | route_final sign-off |
| hold | met at every corner | func: +25.4 ps SS, +14.5 ps TT, +4.7 ps FF; shift: -11.7 ps SS, -8.9 ps TT, -10.4 ps FF on 2 of 16,317 endpoints | route_final sign-off |
| utilization | 54% | 53.6% (7,725 um2 of cells, 9,138 um2 of macros) | route_final |
| outline | 2:1 at 54% | die 258.12 by 129.06 um (33,313 um2), core 253.80 by 124.74 um | specification, Floorplan |
| routing | no violations, M2 to M7 | 0 router violations, no open or short, overflow 0 | route_final |
| DRC, LVS | clean | DRC 0 violations in the judged rules; LVS 7 of 7 | route_final sign-off |
| static IR drop | at most 3% | 9.7 mV (1.39%) | route_final sign-off |
| power | reported | 100.5 mW on the workload, 76.8 mW of it macros | route_final sign-off |
| clock tree | port registers within 30 ps of the mean arrival | 22.2 ps; insertion 353 ps, skew 46.6 ps at SS | sign-off `clocks`, `make check-clock` |
| SLVT share | at most 35% | 0% | `make check-vt` on the final database |
| byte slices | every slice register in its band | 0 of 1,808 outside | `make check-slices` on the final database |
| scan | 16 chains, 15 on `clk` | 16 chains, shift passes through all on the final netlist | `make check-scan-shift` |
| reset, four-state | no control output unknown | pass | `make check-reset-x` |
| equivalence and RTL proof | proved | equiv 6 of 6, rtl 6 of 6, gate simulation 24 of 24 | route_final sign-off |

The tables of worst slack by mode and corner, the paths and the run's remaining notes are in `runs/route_final.rst`.

## Status

Closed: specification, interface manual and review table; reference model; the RTL of every unit; the self-checking
bench with twelve runs; constraints for both modes; the Tcl flow through GDS and hand-off views, with scan, clock tree,
byte-slice placement, scan-shift hold repair and a post-route ECO stage; the project's own checks; a full sign-off run
in both modes on the routed GDS; hand-off views in `views/` (LEF abstract, SS and FF timing models), checked as rebuilt;
CI (`make ci`, about 10 minutes in a clean clone), which runs coverage and mutants.

Open, listed in `signoff/pending`:

- Hold in shift mode: `scan_in[6]` and one more chain input reach their chains' first flops 11.7 ps too early at SS
  (2 of 16,317 endpoints). The shift-mode hold repair after the clock tree works on placement estimates, and the routed
  wire took the rest of its margin. A shift-mode repair after global routing, or a larger margin on scan inputs, is the
  next change; it needs another routing run.
- Runs of one-pass tiles take 128 and 140 cycles in turn, because a label tile goes to the drain only after its last
  write. Tiles with two or more passes, as in the workload, run at 128.

Known weaknesses, not failing any check:

- The post-route ECO stage's incremental detailed route took every net again with the old wires in place, on the one
  database where it was tried (`runs/route_final.rst`), so it runs only where timing misses; an ECO that reroutes only
  the touched nets is not yet working.
- Hold repair still adds about 2,400 cells, most on scan hops between clock leaves (`runs/cts_macro_leaves.rst`).
- Five mutants survive with reasons in `runs/bench_mutants.rst`; one branch of the configuration crossing (a commit
  while a set is in flight) is not reached by the bench.
- The macros' timing views are typical only; sign-off notes that paths through them are estimates, and their power is
  the 3 mW each that the limits assume.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, design review |
| `model/` | bit-exact reference model (Python) |
| `rtl/` | the RTL, one module per file, and `rtl/models/` with the macros' simulation models |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, `crossings.sdc`) and the pin-order file |
| `flow/` | the Tcl flow, a file a stage, driven by the `Makefile` |
| `scripts/` | the flow's helpers and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items (`pending`) |
| `views/` | hand-off views written by `make views`: LEF abstract and SS and FF timing models |
| `tests/` | model self-test, unit benches, test cases and check inputs |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (version 1.6d), which is the sign-off of this block, together with Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make. The ASAP7 libraries and
macro views are read from the OpenROAD flow's platform folder (`$FLOW_HOME/platforms/asap7`); none of its files are
copied here.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the test command of continuous integration: `make ci` |
| `make ci` | model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make route` / `make eco` / `make final` | clock tree, routing, post-route ECO, fill, GDS |
| `make views` | GDS, LEF abstract, SS and FF Liberty, netlist, SPEF and SDC for integration |
| `make signoff` | the whole flow from a clean checkout, a full `signoff run` and the project's own checks on the final database |

`build/` holds every generated file and is never committed.
