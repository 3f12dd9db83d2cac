# pin order, by edge section
set sections {}
set handle [open constraints/pin_order.txt]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] == 3 && [lindex $line 0] in {north south}} {
    lappend sections [concat $line [list {}]]
  } else {
    lset sections end 3 [concat [lindex $sections end 3] [list $line]]
  }
}
close $handle

# every port exactly once
set ordered [concat {*}[lmap section $sections {lindex $section 3}]]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
foreach name $ports {
  if {$name ni $ordered} {
    error "pin_order.txt: port $name has no place"
  }
}
foreach name $ordered {
  if {$name ni $ports} {
    error "pin_order.txt: $name is no port of $design"
  }
}
if {[llength [lsort -unique $ordered]] != [llength $ordered]} {
  error "pin_order.txt: a port is listed twice"
}

# evenly spread over each section, on the vertical M5 tracks
set layer [[ord::get_db_tech] findLayer M5]
set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set first_track [lindex $tracks 0]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
foreach section $sections {
  lassign $section edge from to names
  set start [expr {$from * $die_width}]
  set spacing [expr {($to - $from) * $die_width / [llength $names]}]
  set y [expr {$edge eq "north" ? $die_height : 0}]
  set index 0
  foreach name $names {
    set x [ord::microns_to_dbu [expr {$start + ($index + 0.5) * $spacing}]]
    set x [expr {$first_track + round(double($x - $first_track) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $x] $y] \
      -pin_size {0.024 0.48} -force_to_die_boundary
    incr index
  }
}
