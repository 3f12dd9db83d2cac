source flow/setup.tcl
source flow/reports.tcl

set report $flow_dir/3_place_checks.rpt
file delete $report

read_db $flow_dir/2_floorplan.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
source $kit/setRC.tcl
read_constraints constraints/func.sdc $report

# byte slices
source flow/slices.tcl

# port buffers; buffer_ports leaves out scan_en, which case analysis holds, and insert_buffer
# crashes on a port's net unless it is given the new names
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$vt
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_$vt -buffer_name scan_en_buffer \
  -net_name scan_en_buffered

# global placement
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# spare cells near the registers where changes land, then scan chains by placement
source flow/spares.tcl
source flow/scan_stitch.tcl
estimate_parasitics -placement

# repair and legalize; scan_en is left free meanwhile, because the repair leaves a net that case
# analysis holds unbuffered, and it reaches every scan flop
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -repair_tns 100
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports and checks
report_stage 3_place
check_constraints $report
check_macros $report
check_supplies $report
if {[check_slices $::env(MULT_LANES) $flow_dir/3_place_slices.rpt]} {
  error "slice registers outside their band, see $flow_dir/3_place_slices.rpt"
}
save_image -width 2000 -display_option {Rows/* false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Instances/Physical/* false} $flow_dir/3_place.png

write_db $flow_dir/3_place.tmp.odb
file rename -force $flow_dir/3_place.tmp.odb $flow_dir/3_place.odb
