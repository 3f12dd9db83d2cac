source flow/slice_bands.tcl

# Each register family of a slice is a block of rows in its band, in pipeline order upwards from
# the window macros (heights in microns above them). The registers are fixed before global
# placement, which then places the muxes, multipliers and adders between them. A register
# takes a 1.62 um pitch, so that its scan flop (1.35 um) still fits.
set heights [dict create stage_q 2.0 coef_q 5.0 operand_q 7.5 weight_q 9.5 product_q 18.0 pair_sum_q 24.0]
set pitch [ord::microns_to_dbu 1.62]

# free row intervals, with the taps and end caps taken out
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  list [[$row getBBox] yMin] [[$row getBBox] xMin] [[$row getBBox] xMax] [$row getOrient] [$row getSpacing]
}]]

proc fits {taken y from to} {
  if {[dict exists $taken $y]} {
    foreach interval [dict get $taken $y] {
      if {$from < [lindex $interval 1] && [lindex $interval 0] < $to} {
        return 0
      }
    }
  }
  return 1
}

# group the registers by family and span, lowest bit first
set groups [dict create]
foreach register [slice_registers $::env(MULT_LANES)] {
  lassign $register inst family first last
  dict lappend groups [list $family $first $last] $inst
}

set bands [slice_bands]
set placed 0
dict for {key members} $groups {
  lassign $key family first last
  set left [lindex $bands $first 0]
  set right [lindex $bands $last 2]
  set bottom [expr {[lindex $bands $first 1] + [ord::microns_to_dbu [dict get $heights $family]]}]
  set members [lsort -dictionary [lmap inst $members {$inst getName}]]
  set columns [expr {($right - $left) / $pitch}]
  set margin [expr {($right - $left - $columns * $pitch) / 2}]
  foreach row $rows {
    lassign $row y row_left row_right orient site
    if {$y < $bottom || ![llength $members]} {
      continue
    }
    for {set column 0} {$column < $columns && [llength $members]} {incr column} {
      set x [expr {$left + $margin + $column * $pitch}]
      set x [expr {$row_left + ($x - $row_left + $site - 1) / $site * $site}]
      set inst [$block findInst [lindex $members 0]]
      set width [[$inst getMaster] getWidth]
      if {$x < $row_left || $x + $width > $row_right || ![fits $taken $y $x [expr {$x + $width}]]} {
        continue
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      set members [lrange $members 1 end]
      incr placed
    }
  }
  if {[llength $members]} {
    error "slices: no room for [llength $members] $family registers of slices $first to $last"
  }
}
puts "slices: $placed registers fixed in [dict size $groups] blocks"
