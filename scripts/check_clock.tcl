set design [expr {[info exists ::env(CHECK_CLOCK_DB)] ? $::env(CHECK_CLOCK_DB) : "build/flow/4_cts.odb"}]

proc stop {message} {
  puts "check-clock: FAIL: $message"
  exit 1
}

if {![file exists $design]} {
  stop "no clock tree yet ($design is missing)"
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

# a clock port that still drives its sinks directly has no tree
foreach clock {clk ring_clk} {
  set fanout [llength [[[$block findBTerm $clock] getNet] getITerms]]
  if {$fanout > 64} {
    stop "no clock tree yet: $clock drives $fanout pins directly in $design"
  }
}

# parasitics: the routed database's own extraction where it is given, else placement estimates
# with the clock wires on M5 as the flow builds them
source $kit/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(CHECK_CLOCK_SPEF)] && $::env(CHECK_CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_CLOCK_SPEF)]} {
    stop "$::env(CHECK_CLOCK_SPEF) is missing"
  }
  read_spef $::env(CHECK_CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CHECK_CLOCK_SPEF)])"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# register clock pins and their latency, as the constraints' mean arrival takes them
lassign [::clock_arrival::measure clk] clock latencies means
if {![dict size $means]} {
  stop "clk reaches no register through a propagated tree"
}
set corner [lindex [dict keys $means] 0]
set mean [expr {[dict get $means $corner] * 1e12}]
set arrival [dict create]
dict for {pin corners} $latencies {
  dict set arrival [string map {\\ {}} [get_full_name [$pin instance]]] [expr {[dict get $corners $corner] * 1e12}]
}

# registers whose D or Q reaches a stream port through logic, found by walking the netlist
proc register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc walk {net direction} {
  upvar 1 seen seen registers registers
  if {$net eq "NULL" || [dict exists $seen $net]} {
    return
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    if {[register $inst]} {
      dict set registers [string map {\\ {}} [$inst getName]] 1
      continue
    }
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
        walk [$other getNet] $direction
      }
    }
  }
}

set seen [dict create]
set registers [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(proto|inst|label)_} [$bterm getName]]} {
    walk [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  }
}
set registers [dict keys $registers]

set times {}
foreach register $registers {
  if {![dict exists $arrival $register]} {
    stop "port register $register has no clock latency on clk"
  }
  lappend times [list [dict get $arrival $register] $register]
}
if {![llength $times]} {
  stop "no port registers found"
}

set times [lsort -real -index 0 $times]
set earliest [lindex $times 0 0]
set latest [lindex $times end 0]
puts [format "check-clock: %s, %s, corner %s, clk insertion delay %.1f ps (mean of %d registers)" \
  [file tail $design] $parasitics $corner $mean [dict size $arrival]]
puts [format "port registers: %d, arrival %.1f to %.1f ps, skew %.1f ps, limit %.0f to %.0f ps (mean and 30 ps)" \
  [llength $times] $earliest $latest [expr {$latest - $earliest}] [expr {$mean - 30}] [expr {$mean + 30}]]
set outside {}
foreach entry $times {
  lassign $entry time register
  set offset [expr {$time - $mean}]
  if {abs($offset) > 30.0} {
    lappend outside [list [expr {abs($offset)}] $offset $register]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $outside] 0 9] {
  lassign $entry size offset register
  puts [format "  %+.1f ps from the mean: %s" $offset $register]
}
if {[llength $outside]} {
  stop "[llength $outside] of [llength $times] port registers lie more than 30 ps from the mean clock arrival"
}
puts "check-clock: pass"
