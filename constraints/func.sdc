# clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have a typical view only, so they take twice the derate
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# functional mode holds every scan mux and clock-gate test pin off
set_case_analysis 0 [get_ports scan_en]

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# prototype stream
set proto_in [get_ports {proto_valid proto_data[*]}]
set_input_delay {*}$core -max 400 $proto_in
set_input_delay {*}$core -min 0 $proto_in
set_output_delay {*}$core -max 400 [get_ports proto_ready]
set_output_delay {*}$core -min 0 [get_ports proto_ready]

# instance stream
set inst_in [get_ports {inst_valid inst_data[*] inst_last}]
set_input_delay {*}$core -max 355 $inst_in
set_input_delay {*}$core -min 0 $inst_in
set_output_delay {*}$core -max 355 [get_ports inst_ready]
set_output_delay {*}$core -min 0 [get_ports inst_ready]

# label stream
set label_out [get_ports {label_valid label_data[*] label_last}]
set_output_delay {*}$core -max 445 $label_out
set_output_delay {*}$core -min 0 $label_out
set_input_delay {*}$core -max 445 [get_ports label_ready]
set_input_delay {*}$core -min 0 [get_ports label_ready]

# register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 2000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# resets and clock crossings
source constraints/crossings.sdc

# Once scan flops are in, scan_in reaches each chain's first SI and the chains' last flops drive
# scan_out in this mode too, where the scan muxes are held and nothing samples the outputs, so
# both are bounded rather than given a port budget. Before that scan_out is tied low.
if {[llength [get_cells -quiet -filter {ref_name =~ SDF*} *]]} {
  for {set chain 0} {$chain < 16} {incr chain} {
    set chain_clock [expr {$chain < 15 ? $core : $ring}]
    set_input_delay {*}$chain_clock 0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$chain_clock 0 [get_ports scan_out\[$chain\]]
  }
  set_max_delay 889 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay 889 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}
