Static IR drop
==============

Sign-off on the second route (runs/route_second.rst) found a static drop of 44.4 mV on VSS (6.3%)
and 29.0 mV on VDD (4.1%), against 3%, with 3 mW given to each macro and the supply fed over the
block's M7 pins. The worst points were the register files at the east edge
(``label_arbiter.g_tile[1]``, ``inst_ingest.box_memory``); standard cells dropped at most
16.9 mV.

Two causes, read from the grid and the floorplan log:

- The M7 straps, which carry the block's pins, had a 21.6 um pitch from the core's west edge, so
  the last pair stood at x = 241.5 to 243 um, 14 um short of the label macros at the east edge.
- The register files are 8.36 um wide, so the core grid's M5 straps (5.4 um pitch) cross each
  of them once or twice a net. One VSS strap over ``label_arbiter.g_tile[1]`` met only a 32 nm
  sliver of the macro's M4 rails, and pdngen left those 88 vias out (PDN-0110 at x = 250.888 um
  in the floorplan log).

Experiments, each the routed database of that run with its grid torn up and built again by
pdngen, then the sign-off command's own drop script from that run's folder re-run on it (a
scratch copy, not part of the project). Rebuilding the unchanged grid gave the sign-off figures
exactly (44.4 and 29.0 mV), so the method reproduces the check.

======================================================= ========== ==========
Grid                                                    VSS (mV)   VDD (mV)
======================================================= ========== ==========
as routed                                               44.4       29.0
M7 pitch 10.8 um                                        19.7       20.6
M7 pitch 10.8 um, M5 every 1.08 um over every macro     7.8        17.0
  with a 2 um halo (cells in the halo lost their straps)
M7 pitch 10.8 um, M5 every 1.08 um over the register    7.9        7.5
  files only, no halo
======================================================= ========== ==========

The flow takes the last row (``flow/power_grid.tcl``): 1.1% on each rail in the experiment. The
routed figure comes from the next full run.
