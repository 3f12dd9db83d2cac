# timing at ss, with the sdc's derates and uncertainty, and the area as the plan counts it
proc report_stage {stage} {
  global flow_dir
  set block [ord::get_db_block]
  set handle [open $flow_dir/${stage}_summary.rpt w]
  puts $handle [format "setup wns %.1f ps, tns %.1f ps, violating endpoints %d" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max]]
  puts $handle [format "hold wns %.1f ps, tns %.1f ps, violating endpoints %d" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::endpoint_violation_count min]]
  if {[llength [sta::scenes]] > 1} {
    foreach name [sta::scenes] {
      set scene [sta::find_scene $name]
      foreach {check min_max} {setup max hold min} {
        puts $handle [format "  %s %s wns %.1f ps, tns %.1f ps" $name $check \
          [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
          [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
      }
    }
  }

  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set flavours [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  puts $handle [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  dict for {flavour count} $flavours {
    puts $handle [format "  %-2s cells %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  close $handle

  sta::redirect_file_begin $flow_dir/${stage}_timing.rpt
  report_design_area
  report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end
  report_checks -path_delay max -group_path_count 30 -sort_by_slack -format short
  report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end

  # excerpts for the run records: the worst setup and hold paths in full
  file mkdir $flow_dir/reports
  sta::redirect_file_begin $flow_dir/reports/${stage}_paths.rpt
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}
