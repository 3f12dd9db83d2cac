source flow/corners.tcl
source flow/reports.tcl

set report $flow_dir/6_final_checks.rpt
file delete $report

read_db $flow_dir/5_3_eco.odb
set block [ord::get_db_block]

# Verilog keeps a module's cells and wires in one namespace, and the spare set's tie nets bear
# their tie cells' names (flow/spares.tcl): such a net takes the suffix _net.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed apart from instances of the same name: $renamed"
set_routing_layers -signal M2-M7 -clock M4-M7
source $kit/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc $report

# Every row is filled with plain filler cells. Decap cells carry M1 of their own, which can
# break spacing to wires that are already routed.
set fillers [list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt]
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies $report

# database, DEF and netlist
write_db $flow_dir/6_final.tmp.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $flow_dir/6_final.v

# timing with extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef -corner ss $flow_dir/6_final.spef
read_spef -corner ff $flow_dir/6_final.spef
report_stage 6_final

# utilization as the plan counts it: cells, taps and macros over the core, without fill
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $fillers} {
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set core [$block getCoreArea]
set handle [open $flow_dir/6_final_summary.rpt a]
puts $handle [format "without fill: cell and macro area %.0f um2, utilization %.1f%%" $area \
  [expr {100 * $area / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]]
close $handle
source flow/port_registers.tcl
report_port_registers $flow_dir/6_final_ports.rpt
sta::redirect_file_begin $flow_dir/6_final_skew.rpt
report_clock_skew -setup
report_clock_skew -hold
sta::redirect_file_end

# a small picture of the routed block
save_image -width 720 -display_option {Rows/* false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Instances/Physical/* false} $flow_dir/6_final.png

file rename -force $flow_dir/6_final.tmp.odb $flow_dir/6_final.odb
