source flow/setup.tcl

set mode $::env(MODE)
set report $flow_dir/3_place_mode_$mode.rpt
file delete $report

# each mode's constraints on the placed scan netlist: nothing unmatched, no unconstrained endpoint
read_db $flow_dir/3_place.odb
read_constraints constraints/$mode.sdc $report
check_constraints $report
