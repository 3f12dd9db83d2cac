source flow/corners.tcl
source flow/reports.tcl

set mode $::env(ECO_MODE)
set from $::env(ECO_FROM)
set stage $::env(ECO_TO)
set report $flow_dir/${stage}_checks.rpt
file delete $report
set start [clock seconds]

read_db $flow_dir/$from.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
source $kit/setRC.tcl
set_dont_use $dont_use
free_hold_cells
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc $report

# Before the first detailed route only hold is repaired, on placement estimates and with a wider
# margin. Global routes read back from a routed database are incomplete for some start nets
# (RSZ-0074), and setup and electrical limits wait for the extraction.
set extracted [info exists ::env(ECO_SPEF)]
if {$extracted} {
  read_spef -corner ss $flow_dir/$::env(ECO_SPEF)
  read_spef -corner ff $flow_dir/$::env(ECO_SPEF)
} else {
  estimate_parasitics -placement
}
set hold_margin $::env(ECO_HOLD_MARGIN)

# the pins of a net, by instance and master pin, and its ports
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set handle [open $flow_dir/$stage.rpt w]
puts $handle "$mode mode before: [corner_slacks]"
close $handle

# Cells of the start database are never resized, moved or removed. They are do-not-touch while
# electrical and setup repair may resize, and free again for hold repair, which only inserts
# buffers and fails on a path whose loads are all do-not-touch (RSZ-3009).
set handle [open $flow_dir/$::env(ECO_START_CELLS)]
set start_cells [split [string trim [read $handle]] \n]
close $handle
set start_insts {}
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco repair: start cell $name is missing"
  }
  $inst setDoNotTouch 1
  lappend start_insts $inst
}

# On estimates the start design's own paths read otherwise than after extraction, so before the
# first detailed route hold is repaired only where it ends at a new cell.
if {!$extracted} {
  set start_inputs {}
  foreach inst $start_insts {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
        lappend start_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set_false_path -hold -to $start_inputs
}

set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [net_pins $net]
  }
}

# repair
global_route -start_incremental
if {$extracted} {
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -skip_buffer_removal -skip_gate_cloning -verbose
}
foreach inst $start_insts {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -skip_gate_cloning -verbose

# only the new and resized cells are legalized
set added {}
set resized {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $name
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set removed [expr {[dict size $masters] - [llength [$block getInsts]] + [llength $added]}]
if {[llength $added] || [llength $resized]} {
  detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach name $resized {
  if {$name in $start_cells} {
    error "eco repair: start cell $name was resized"
  }
}
if {$removed} {
  error "eco repair: $removed cells removed"
}

# nets whose pins changed or moved lose their wires and are routed globally again
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      set inst [$iterm getInst]
      if {![dict exists $places $name] || $name in $resized
          || [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_connect
tee -variable routing [list global_route -end_incremental -congestion_report_file $flow_dir/${stage}_congestion.rpt \
  -verbose]
if {$touched && [overflow $routing] > 0} {
  error "eco repair: global route overflow [overflow $routing]"
}

set handle [open $flow_dir/$stage.rpt a]
puts $handle "$mode mode after, new cells unrouted[expr {$extracted ? "" : ", hold at new cells only"}]: [corner_slacks]"
puts $handle [format "repair (hold margin %d ps): %d cells added, %d resized, nets to route again %d, %d s" \
  $hold_margin [llength $added] [llength $resized] $touched [expr {[clock seconds] - $start}]]
puts $handle "added: $added"
puts $handle "resized: $resized"
close $handle
write_db $flow_dir/$stage.odb
