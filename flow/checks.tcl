proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  return $text
}

# read an sdc and stop on any constraint whose objects match nothing
proc read_constraints {sdc report} {
  set text [captured [list read_sdc $sdc]]
  set unmatched [regexp -all -line -inline {^.*(?:not found|no valid objects).*$} $text]
  set handle [open $report w]
  puts $handle "unmatched constraints in $sdc: [llength $unmatched]"
  foreach line $unmatched {
    puts $handle "  $line"
  }
  close $handle
  if {[llength $unmatched]} {
    error "$sdc: [llength $unmatched] constraints match nothing, see $report"
  }
}

# check_setup, stopping on an unconstrained endpoint
proc check_constraints {report} {
  set text [captured {check_setup -verbose}]
  set handle [open $report a]
  puts $handle "check_setup:"
  puts $handle [expr {[string trim $text] eq "" ? "  clean" : $text}]
  close $handle
  if {[regexp {unconstrained endpoint} $text]} {
    error "unconstrained endpoints, see $report"
  }
}

# macros fixed, in the core, on the grid, with pins on their layer's tracks, and apart
proc check_macros {report} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend problems "$name is turned to [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set tracks [$block findTrackGrid $layer]
      set pin [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set on [expr {$center in [$tracks getGridY]}]
      } else {
        set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set on [expr {$center in [$tracks getGridX]}]
      }
      if {!$on} {
        lappend problems "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
      }
    }
  }
  foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
      set one [$first getBBox]
      set two [$second getBBox]
      if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
        lappend problems "[$first getName] overlaps [$second getName]"
      }
    }
  }
  set handle [open $report a]
  puts $handle "macros: [llength $macros], problems: [llength $problems]"
  foreach problem $problems {
    puts $handle "  $problem"
  }
  close $handle
  if {[llength $problems]} {
    error "illegal macro placement, see $report"
  }
}

# every supply pin on its net, and both nets one connected grid
proc check_supplies {report} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set handle [open $report a]
  puts $handle "unconnected supply pins: [llength $loose]"
  foreach pin [lrange $loose 0 19] {
    puts $handle "  $pin"
  }
  close $handle
  if {[llength $loose]} {
    error "unconnected supply pins, see $report"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "$net grid: $message"
    }
  }
}
