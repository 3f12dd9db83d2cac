set name check-vt
set design [expr {[info exists ::env(CHECK_VT)] ? $::env(CHECK_VT) : "build/flow/3_place.odb"}]
set top [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "tisza_mae"}]

proc stop {message} {
  global name
  puts "$name: FAIL: $message"
  exit 1
}

if {![file exists $design]} {
  stop "$design is missing"
}
if {[file extension $design] eq ".odb"} {
  if {[catch {read_db $design} message]} {
    stop "$design can't be read: $message"
  }
} else {
  set kit $::env(FLOW_HOME)/platforms/asap7
  foreach lef [concat $kit/lef/asap7_tech_1x_201209.lef [glob $kit/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
    [glob $kit/lef/fakeram7_*.lef $kit/lef/fakeregfile_*.lef]] {
    read_lef $lef
  }
  if {[catch {read_verilog $design; link_design $top} message]} {
    stop "$design can't be linked as $top: $message"
  }
}

# standard cells by flavour, without taps, fill and decap, as the placement figures count them
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    stop "[$inst getName] is a $master, of no known threshold flavour"
  }
  dict incr counts $flavour
  incr cells
}
if {!$cells} {
  stop "$design holds no standard cells"
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%s: %s, %d cells: RVT %d, LVT %d, SLVT %d (%.1f%%, limit 35%%)" $name [file tail $design] $cells \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
if {$share > 35.0} {
  stop [format "SLVT is %.1f%% of the cells, over the 35%% limit" $share]
}
puts "$name: pass"
