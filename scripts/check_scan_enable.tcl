set design [expr {[info exists ::env(SCAN_ENABLE_DB)] ? $::env(SCAN_ENABLE_DB) : "build/flow/6_final.odb"}]
set spef [expr {[info exists ::env(SCAN_ENABLE_SPEF)] ? $::env(SCAN_ENABLE_SPEF) : ""}]

# Worst delay from the scan_en pin to any scan-enable or test-enable pin at SS. The tester changes
# scan_en up to 4.0 ns after a 10 ns shift edge, and 0.5 ns is kept for setup time and uncertainty
# (integration manual, Shift mode).
set budget_ps 5500

proc stop {message} {
  puts "check-scan-enable: FAIL: $message"
  exit 1
}

if {![file exists $design]} {
  stop "$design is missing"
}
if {$spef ne "" && ![file exists $spef]} {
  stop "$spef is missing"
}
source flow/kit.tcl
suppress_message STA 1212
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
if {[catch {read_db $design} message]} {
  stop "$design can't be read: $message"
}
set block [ord::get_db_block]
if {[$block findBTerm scan_en] eq "NULL"} {
  stop "[$block getName] has no scan_en port"
}

# shift constraints with scan_en released from its case analysis and launched at the clk edge
set tree [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] <= 64}]
source $kit/setRC.tcl
set ::clock_tree_built $tree
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# loads of the enable tree, through its buffers and inverters
set loads [dict create flop {} gate {} other {}]
set buffers 0
set nets [get_nets [[[$block findBTerm scan_en] getNet] getName]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      incr buffers
      lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[string match SDFH* $master] && $port eq "SE"} {
      dict lappend loads flop $pin
    } elseif {[string match ICG* $master] && $port eq "SE"} {
      dict lappend loads gate $pin
    } else {
      dict lappend loads other $pin
    }
  }
}

# every scan flop and clock gate must hang on the tree
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[string match ICG* $master]} {
    incr gates
  }
}
set failures {}
if {!$flops} {
  stop "[file tail $design] has no scan flops"
}
if {[llength [dict get $loads flop]] != $flops} {
  lappend failures "scan_en reaches [llength [dict get $loads flop]] of $flops scan-flop SE pins"
}
if {[llength [dict get $loads gate]] != $gates} {
  lappend failures "scan_en reaches [llength [dict get $loads gate]] of $gates clock-gate SE pins"
}

# The arrival search runs only when a report asks for it, so one is asked for here.
sta::worst_slack_cmd max

# earliest and latest arrival of a rise or fall at a pin, in ps, at any corner and from any clock
proc arrival {pin side} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      lappend times [[$paths next] arrival]
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathfunc::$side {*}$times] * 1e12}]
}

# clock of the cell that owns a pin, with its earliest and latest rising-edge latency in ps
proc clock_at {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other lib_pin_name] eq "CLK"} {
      set clock_pin $other
    }
  }
  if {![info exists clock_pin]} {
    return ""
  }
  set vertex [lindex [$clock_pin vertices] 0]
  set early [::clock_arrival::edges $vertex rise min]
  set late [::clock_arrival::edges $vertex rise max]
  if {![dict size $early] || ![dict size $late]} {
    return ""
  }
  set clock [lindex [dict keys $early] 0 0]
  return [list $clock [expr {[tcl::mathfunc::min {*}[dict values $early]] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}[dict values $late]] * 1e12}]]
}

proc name {pin} {
  string map {\\ {}} [get_full_name $pin]
}

puts [format "check-scan-enable: %s, %s, ss, clock tree %s" [file tail $design] $parasitics \
  [expr {$tree ? "propagated" : "not built, clocks ideal"}]]
puts [format "enable tree: %d buffers and inverters, %d scan-flop SE pins, %d clock-gate SE pins, %d other loads" \
  $buffers [llength [dict get $loads flop]] [llength [dict get $loads gate]] [llength [dict get $loads other]]]

# Delays by kind of load and clock, from a change of scan_en at the clock edge at the pins. With a
# tree, also the tester's window from 1.0 to 4.0 ns after that edge: the earliest change must reach
# a pin after its cell's clock edge, the latest before the next edge.
set period_ps 10000
set window_ps {1000 4000}
set worst 0
set missing {}
dict for {kind pins} $loads {
  set groups [dict create]
  foreach pin $pins {
    set late [arrival $pin max]
    set early [arrival $pin min]
    if {$late eq "" || $early eq ""} {
      lappend missing [name $pin]
      continue
    }
    set clock [clock_at $pin]
    if {$clock eq ""} {
      set clock [list none 0.0 0.0]
    }
    lassign $clock clock clock_early clock_late
    set after_edge [expr {[lindex $window_ps 0] + $early - $clock_late}]
    set before_next [expr {$period_ps + $clock_early - ([lindex $window_ps 1] + $late)}]
    dict lappend groups $clock [list $pin $late $early $after_edge $before_next]
    set worst [expr {max($worst, $late)}]
  }
  dict for {clock entries} $groups {
    set latest [lindex [lsort -real -decreasing -index 1 $entries] 0]
    set earliest [lindex [lsort -real -index 2 $entries] 0]
    set soonest [lindex [lsort -real -index 3 $entries] 0]
    set tightest [lindex [lsort -real -index 4 $entries] 0]
    puts [format "  %-5s on %-8s %5d pins: delay %.1f to %.1f ps (%s, %s)" $kind $clock [llength $entries] \
      [lindex $earliest 2] [lindex $latest 1] [name [lindex $earliest 0]] [name [lindex $latest 0]]]
    if {$tree && $clock ne "none"} {
      puts [format "  %-5s on %-8s %5s       window: %+.1f ps after the clock edge at the cell (%s), %.1f ps before the next (%s)" \
        $kind $clock "" [lindex $soonest 3] [name [lindex $soonest 0]] [lindex $tightest 4] [name [lindex $tightest 0]]]
    }
  }
}
if {[llength $missing]} {
  lappend failures "[llength $missing] enable pins have no arrival from scan_en: [join [lrange $missing 0 4] {, }]"
}
foreach pin [lrange [dict get $loads other] 0 9] {
  puts "  other load: [name $pin] ([get_property [get_cells -of_objects $pin] ref_name])"
}

puts [format "worst scan_en delay %.1f ps at ss, budget %.0f ps" $worst $budget_ps]
if {$worst > $budget_ps} {
  lappend failures [format "scan_en takes %.1f ps at ss, over the %.0f ps budget" $worst $budget_ps]
}
foreach failure $failures {
  puts "check-scan-enable: FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check-scan-enable: pass"
