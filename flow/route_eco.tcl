source flow/corners.tcl
source flow/reports.tcl
source flow/slice_bands.tcl

# Post-route ECO: slew, capacitance, hold and setup repair on the routed database with extracted
# parasitics.
# Cells already placed stay where they are; only the repair's new and resized cells move, and
# only their nets are routed again.

set report $flow_dir/5_3_eco_checks.rpt
file delete $report

read_db $flow_dir/5_2_route.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
source $kit/setRC.tcl
set_dont_use $dont_use
free_hold_cells
set ::clock_tree_built 1
read_constraints constraints/func.sdc $report

define_process_corner -ext_model_index 0 X
proc extracted_timing {name} {
  global flow_dir kit
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $flow_dir/$name.spef
  read_spef -corner ss $flow_dir/$name.spef
  read_spef -corner ff $flow_dir/$name.spef
}

# slew and capacitance limits that the extracted wires break
proc electrical_violations {} {
  set text [captured {report_check_types -max_slew -max_capacitance -violators}]
  return [regexp -all {\(VIOLATED\)} $text]
}

extracted_timing 5_3_eco_before
report_stage 5_3_eco_before
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical_before [electrical_violations]
set handle [open $flow_dir/5_3_eco_repair.rpt w]
puts $handle [format "before: setup wns %.1f ps, hold wns %.1f ps, slew and capacitance violations %d" \
  $setup_before $hold_before $electrical_before]
close $handle

# the repair, only where the routed database misses
proc eco_repair {} {
  global flow_dir block

  # every cell that is placed now is held in place while the repair's cells are legalized
  set held {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  global_route -start_incremental
  set handle [open $flow_dir/5_3_eco_repair.rpt a]
  unset_case_analysis [get_ports scan_en]
  set eco_margin 4
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -hold -hold_margin $eco_margin -verbose
  # pin swaps and removed buffers would rewire nets that keep their cells, so they are left out
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -verbose
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  foreach inst $held {
    if {![catch {$inst getName}]} {
      $inst setPlacementStatus PLACED
    }
  }

  # nets of new and resized cells lose their wires, and are routed again
  set added {}
  set resized {}
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend added $name
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental -congestion_report_file $flow_dir/5_3_eco_congestion.rpt -verbose
  puts $handle [format "repair (hold margin %d ps): %d cells added, %d resized, %d nets routed again" \
    $eco_margin [llength $added] [llength $resized] [dict size $touched]]

  tee -variable routing [list detailed_route -output_drc $flow_dir/5_3_eco_drc.rpt -verbose 1]
  set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $routing] end]
  if {$violations eq ""} {
    error "eco: no violation count in the router's output"
  }
  if {![design_is_routed]} {
    error "eco: unrouted nets"
  }
  puts $handle "router violations $violations"
  close $handle
  write_db $flow_dir/5_3_eco.tmp.odb

  extracted_timing 5_3_eco
  set handle [open $flow_dir/5_3_eco_repair.rpt a]
  puts $handle [format "after: setup wns %.1f ps, hold wns %.1f ps, slew and capacitance violations %d" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [electrical_violations]]
  puts $handle "added: $added"
  puts $handle "resized: $resized"
  close $handle
}

# Slew and capacitance misses alone do not start the repair: on the routed database of
# runs/route_final.rst the router then took every net again with the old wires in place (1.55
# million violations in its second pass) and was stopped. The global-route stage repairs them
# with margin instead.
if {$setup_before >= 0 && $hold_before >= 0} {
  set handle [open $flow_dir/5_3_eco_repair.rpt a]
  puts $handle "no repair: the routed database meets timing"
  close $handle
  file copy -force $flow_dir/5_2_route.odb $flow_dir/5_3_eco.tmp.odb
} else {
  eco_repair
}
report_stage 5_3_eco
check_constraints $report
if {[check_slices $::env(MULT_LANES) $flow_dir/5_3_eco_slices.rpt]} {
  error "slice registers outside their band, see $flow_dir/5_3_eco_slices.rpt"
}
file rename -force $flow_dir/5_3_eco.tmp.odb $flow_dir/5_3_eco.odb
