source flow/corners.tcl
source flow/electrical.tcl

set mode $::env(MODE)
set stage $::env(CHECK_STAGE)
set report $flow_dir/${stage}_checks.rpt
file delete $report

# One mode's slew and capacitance limits on the post-route stage's last extraction. The last round's
# route can break a limit that no later round repairs, so the stage stops here on any.
read_db $flow_dir/$::env(CHECK_DB)
source $kit/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc $report
read_spef -corner ss $flow_dir/$::env(CHECK_SPEF)
read_spef -corner ff $flow_dir/$::env(CHECK_SPEF)
set violations [electrical_violations]
set handle [open $flow_dir/$stage.rpt w]
puts $handle "$mode mode, extracted parasitics: slew and capacitance violations $violations"
close $handle
if {$violations} {
  error "$stage: $mode mode breaks $violations slew or capacitance limits, see $flow_dir/$stage.log"
}
