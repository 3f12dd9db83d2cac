# The 32 byte slices are column bands over the window macro row, slice 0 at the west end as
# proto_data byte 0 is, from the top of the window macros to the top of the core. Coordinates
# are in database units.
proc slice_bands {} {
  set block [ord::get_db_block]
  set left {}
  set right {}
  set bottom {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [string match *g_window* [$inst getName]]} {
      set box [$inst getBBox]
      lappend left [$box xMin]
      lappend right [$box xMax]
      lappend bottom [$box yMax]
    }
  }
  if {[llength $left] != 4} {
    error "slice bands: [llength $left] window macros found"
  }
  set left [tcl::mathfunc::min {*}$left]
  set right [tcl::mathfunc::max {*}$right]
  set bottom [tcl::mathfunc::max {*}$bottom]
  set top [[$block getCoreArea] yMax]
  set bands {}
  for {set slice 0} {$slice < 32} {incr slice} {
    lappend bands [list [expr {$left + ($right - $left) * $slice / 32}] $bottom \
      [expr {$left + ($right - $left) * ($slice + 1) / 32}] $top]
  }
  return $bands
}

# The registers of the prototype path in mae_logit_array, each with its family and the first
# and last slice that it serves. A register declared in a generate block carries its slice, lane
# or pair index in the block's name (g_slice[k].stage_q[b]). One of an unpacked array comes out of
# synthesis as a bit of one vector with element 0 at its top, so bit i of an array of n elements
# of width w belongs to element n - 1 - i / w.
proc slice_registers {lanes} {
  set count [dict create stage_q 32 coef_q 32 operand_q $lanes weight_q $lanes product_q $lanes \
    pair_sum_q [expr {$lanes / 2}]]
  set scoped {}
  set flat [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^logit_array\.g_[a-z]+\[(\d+)\]\.(?:g_shared\.)?([a-z_]+_q)\[\d+\]\$} $name -> element family]} {
      if {[dict exists $count $family]} {
        lappend scoped [list $inst $family $element]
      }
    } elseif {[regexp {^logit_array\.([a-z_]+_q)\[(\d+)\]\$} $name -> family bit]} {
      if {[dict exists $count $family]} {
        dict lappend flat $family [list $inst $bit]
      }
    }
  }
  dict for {family members} $flat {
    set elements [dict get $count $family]
    set bits [expr {[tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]] + 1}]
    if {$bits % $elements} {
      error "slice registers: $bits bits of $family do not split into $elements elements"
    }
    foreach member $members {
      lassign $member inst bit
      lappend scoped [list $inst $family [expr {$elements - 1 - $bit / ($bits / $elements)}]]
    }
  }

  set registers {}
  set seen {}
  foreach member $scoped {
    lassign $member inst family element
    set span [expr {32 / [dict get $count $family]}]
    lappend registers [list $inst $family [expr {$element * $span}] [expr {($element + 1) * $span - 1}]]
    lappend seen $family
  }
  foreach family {stage_q coef_q operand_q product_q pair_sum_q} {
    if {$family ni $seen} {
      error "slice registers: no $family registers of logit_array in the netlist"
    }
  }
  return $registers
}

# every prototype-path register inside its band or span of bands
proc check_slices {lanes report} {
  set bands [slice_bands]
  set outside {}
  set registers [slice_registers $lanes]
  foreach register $registers {
    lassign $register inst family first last
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [lindex $bands $first 0] || [$box xMax] > [lindex $bands $last 2] \
      || [$box yMin] < [lindex $bands $first 1] || [$box yMax] > [lindex $bands $first 3]} {
      lappend outside [format "%s (slices %d to %d) at %.2f %.2f" [$inst getName] $first $last \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
  }
  set handle [open $report w]
  puts $handle "slice registers: [llength $registers], outside their band: [llength $outside]"
  for {set slice 0} {$slice < 32} {incr slice} {
    lassign [lindex $bands $slice] left bottom right top
    puts $handle [format "  slice %2d: x %.3f to %.3f um, y %.3f to %.3f um" $slice \
      [ord::dbu_to_microns $left] [ord::dbu_to_microns $right] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
  }
  foreach line $outside {
    puts $handle "  outside: $line"
  }
  close $handle
  return [llength $outside]
}
