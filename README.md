# Tisza-MAE

Tisza-MAE is the instance mask assembly engine of a segmentation NPU. It takes up to 64 detected instances a frame
(32 INT8 mask coefficients, a box, a class and a score each) and 32 INT8 prototype planes at quarter resolution, and
writes the frame's label map as 8-bit instance IDs, one 32 by 32 tile at a time. For each tile and each instance whose
box meets it, the engine forms 100 logits as 32-term dot products, maps them through a sigmoid table, upsamples
bilinearly by four, crops to the box, thresholds, and arbitrates every pixel against the stored label. The block is
hardened flat as `tisza_mae` on ASAP7 at 1.125 GHz (889 ps) at SS, with ten SRAM macros.

![placed layout with scan flops](runs/place_scan.png)

## Targets and results

Figures come from the runs named, at the commit given; `runs/` has their records. The block is not signed off: it
has not been routed yet, and no full sign-off run has been made.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| throughput | 128 cycles per instance-tile | 128 | bench `test=workload`, `1664848` |
| bit-exact to the model | every label beat | 12 of 12 bench runs pass | `signoff --only bench`, `1664848` |
| logit latency | at most 13 cycles | 12 (assertion in every run) | bench, `1664848` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `signoff --only mutants`, `1664848` |
| size | about 50,000 cells | 54,081 synthesized, 57,945 placed, 67,412 after clock tree and hold repair | synth_lanes `96c9462`, place_scan `1ddb2a1`, grt_first `3fb24df` |
| setup at SS, 889 ps | met, 5% OCV, 27 ps uncertainty | +77.4 ps placed (ideal clocks); +2.8 ps after global route | place_scan, grt_first |
| hold at FF | met | +12.0 ps after global route | grt_first |
| utilization | 54% | 50.7% placed, 53.3% after global route | place_scan, grt_first |
| routing overflow | none | 0 at global route | grt_first |
| SLVT share | at most 35% | 0% | `make check-vt`, `1ddb2a1` |
| byte slices | every slice register in its band | 0 of 1,808 outside, placed and global-routed | place_scan, grt_first |
| scan | 16 chains, 15 on `clk` | 16 chains, shift passes through all | `make check-scan-shift`, placed netlist, `edfb7d9` |
| reset, four-state | no control output unknown | pass | `make check-reset-x`, `edfb7d9` |
| constraints, early sign-off | pass | lock, placement, constrained, exceptions, sdc pass in both modes | `make ci`, `1ddb2a1` |
| detailed routing | no violations, timing met | 0 router violations; setup +14.9 ps at SS; hold -6.5 ps at FF on 21 window-macro inputs | route_first, `53c2db5` |
| DRC, LVS, IR drop, power, sign-off timing | met | not run yet | |

## Status

Closed: specification, interface manual and review table; reference model; the RTL of every unit; the
self-checking bench with twelve runs; constraints for both modes; the flow through global routing with scan, clock
tree and byte-slice placement; the project's own checks; CI (`make ci`, about 12 minutes in a clean clone).

Open, listed in `signoff/pending`:

- The full `signoff run` in both modes. Detailed routing, fill, GDS and views have run once (`runs/route_first.rst`),
  with 21 hold misses of up to 6.5 ps at FF on window-macro inputs still to be fixed by a post-route ECO.
- Hold repair adds about 7,700 buffers because clock-gate pins sit about 230 ps ahead of the flop leaves and the label
  macros about 110 ps behind them. The clock script is to balance them.
- Runs of one-pass tiles take 128 and 140 cycles in turn, because a label tile goes to the drain only after its last
  write. Tiles with two or more passes, as in the workload, run at 128.
- Coverage is not yet in CI.
- Five mutants survive with reasons in `runs/bench_mutants.rst`.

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
| `make ci` | model self-test, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make route` / `make final` | clock tree, routing, fill, GDS |
| `make views` | GDS, LEF abstract, SS and FF Liberty, netlist, SPEF and SDC for integration |
| `make signoff` | the whole flow from a clean checkout and a full `signoff run` |

`build/` holds every generated file and is never committed.
