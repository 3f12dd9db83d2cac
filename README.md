# Tisza-MAE

Tisza-MAE is the instance mask assembly engine of a segmentation NPU. It takes up to 64 detected instances a frame
(32 INT8 mask coefficients, a box, a class and a score each) and 32 INT8 prototype planes at quarter resolution, and
writes the frame's label map as 8-bit instance IDs, one 32 by 32 tile at a time. For each tile and each instance whose
box meets it, the engine forms 100 logits as 32-term dot products, maps them through a sigmoid table, upsamples
bilinearly by four, crops to the box, thresholds, and arbitrates every pixel against the stored label. The block is
hardened flat as `tisza_mae` on ASAP7 at 1.125 GHz (889 ps) at SS, with ten SRAM macros.

![placed layout](runs/place_first.png)

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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
