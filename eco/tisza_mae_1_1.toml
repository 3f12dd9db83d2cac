include = "signoff/tisza_mae.limits.toml"
name = "tisza_mae-1_1"

# Release 1.1: the MIN_SCORE register, added by eco/min_score.tcl to release 1.0's routed database.
# design.json, the RTL, model and bench are main's with eco/release_1_1.patch applied (make
# release-1.1-src); the flow folder holds the ECO's databases.
design = "$r11/design.json"

[vars]
r11 = "build/release_1_1"
flow = "build/release_1_1/flow"
stage = "6_final"
views = "build/release_1_1/views"
start = "build/flow/6_final.odb"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/6_final.gds"

# Ports, pin shapes and order, outline and every cell of release 1.0 stay where they were. The
# netlist, logic and clock tree change by the ECO's own cells and connections.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# the ECO's own bounds, from the estimate in the specification (Release 1.1, ECO estimate)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "nets_rerouted"
max = 360

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# In scan shift the tester drives the stream and ring ports as it drives the scan ports, so they
# take the scan ports' budget of 4.0 ns at the 10 ns shift clock.
[[timing.port]]
name = "proto_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "inst_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "label_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan flops replace the plain ones and are stitched into 16 chains after placement; the RTL
# declares the scan ports with scan_out tied low. Functional mode holds scan_en at 0, which also
# holds the clock gates' test enables.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Clock-domain crossings (specification, Clocks and resets). The configuration and status sets
# cross by a toggle handshake: each request and acknowledge enters a two-stage mae_sync, and the
# held set is taken only on the synchronized request.
[[crossing]]
scheme = "synchroniser"
from = ["config_sync.config_req", "config_sync.config_ack", "config_sync.status_req", "config_sync.status_ack"]
reason = "toggle request and acknowledge of the configuration and status handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["config_sync.config_hold"]
to = ["config_sync.cfg_shift", "config_sync.cfg_threshold", "config_sync.cfg_tiles_x", "config_sync.cfg_tiles_y",
  "config_sync.cfg_min_score"]
reason = "the committed set is held in ring_clk while the request is open and taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["config_sync.status_hold"]
to = ["config_sync.status_busy", "config_sync.status_frames", "config_sync.status_ready"]
reason = "the status set is held in clk while the request is open and taken in ring_clk on the synchronized request"

# Each reset input is asynchronous to both clocks and enters a two-stage synchronizer in each
# domain.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.sync_q", "core_reset_on_ring_sync.sync_q"]
modes = ["func"]
reason = "core reset, synchronized into clk and into ring_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring_reset_sync.sync_q", "ring_reset_on_core_sync.sync_q"]
modes = ["func"]
reason = "ring reset, synchronized into ring_clk and into clk"

# Hand-off views of release 1.1, written by flow/views.tcl on the ECO's database (make
# release-1.1-views): the LEF abstract and a timing model at SS and at FF.
[[rebuilt]]
committed = "views/release_1_1/tisza_mae.lef"
built = "$views/tisza_mae.lef"

[[rebuilt]]
committed = "views/release_1_1/tisza_mae_ss.lib"
built = "$views/tisza_mae_ss.lib"

[[rebuilt]]
committed = "views/release_1_1/tisza_mae_ff.lib"
built = "$views/tisza_mae_ff.lib"
