set name check-floorplan
source scripts/check_faults.tcl

proc plain {name} {
  return [string map {\\ {}} $name]
}

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/3_place.odb"}]
set pin_order constraints/pin_order.txt
foreach file [list $db_file $pin_order] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}
if {[catch {read_db $db_file} message]} {
  stop "$db_file can't be read: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "$name: [file tail $db_file]"

# outline, frozen with the RTL
set width [um [$die dx]]
set height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $width $height $core_width $core_height]
foreach {what value frozen} [list "die width" $width 258.12 "die height" $height 129.06 \
  "core width" $core_width 253.80 "core height" $core_height 124.74] {
  if {abs($value - $frozen) > 0.001} {
    fail [format "%s %.2f um, not the frozen outline's %.2f um" $what $value $frozen]
  }
}
if {[$die xMin] != 0 || [$die yMin] != 0 || [$core xMin] != [$core yMin] || [$core xMin] != [$die dx] - [$core xMax]} {
  fail "core not centred in the die with its origin at 0, 0"
}

# utilization as report_design_area counts it: standard cells, taps and macros over the core
sta::redirect_string_begin
report_design_area
set text [sta::redirect_string_end]
if {![regexp {Design area ([0-9.]+) um?\^2} $text -> area]} {
  stop "report_design_area gave no figure: [string trim $text]"
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * $area / $core_area}]

# a routed database is held to the target, a placed one only to a sanity band
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts [format "utilization %.1f%% (%.0f of %.0f um2) on the routed database, target 54%% within one point" \
    $utilization $area $core_area]
  if {abs($utilization - 54.0) > 1.0} {
    fail [format "utilization %.1f%% on the routed database, not 54%% within one point" $utilization]
  }
} else {
  puts [format "utilization %.1f%% (%.0f of %.0f um2) before routing, bounds 45%% to 60%%" \
    $utilization $area $core_area]
  if {$utilization > 60.0 || $utilization < 45.0} {
    fail [format "utilization %.1f%% outside 45%% to 60%%" $utilization]
  }
}

# macros: in the core, on the grid, flipped where the plan says
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, the plan has 10"
}
foreach inst $macros {
  set macro [plain [$inst getName]]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$macro lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$macro is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} {
      fail "$macro: no [$layer getName] tracks for its pins"
      break
    }
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set on [expr {([$pin yMin] + [$pin yMax]) / 2 in [$tracks getGridY]}]
    } else {
      set on [expr {([$pin xMin] + [$pin xMax]) / 2 in [$tracks getGridX]}]
    }
    if {!$on} {
      fail "$macro/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
      break
    }
  }
}

# window macros: read pins north of the write pins, so MX or R180
set windows {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256" || ![string match *window* [$inst getName]]} {
    continue
  }
  lappend windows $inst
  set sums {rd_out {0 0} wd_in {0 0}}
  foreach iterm [$inst getITerms] {
    set bus [lindex [split [[$iterm getMTerm] getName] \[] 0]
    if {[dict exists $sums $bus]} {
      set pin [$iterm getBBox]
      lassign [dict get $sums $bus] total count
      dict set sums $bus [list [expr {$total + ([$pin yMin] + [$pin yMax]) / 2.0}] [incr count]]
    }
  }
  lassign [dict get $sums rd_out] read_total read_count
  lassign [dict get $sums wd_in] write_total write_count
  set macro [plain [$inst getName]]
  if {!$read_count || !$write_count} {
    stop "$macro has no rd_out or wd_in pins"
  }
  set read_y [expr {$read_total / $read_count}]
  set write_y [expr {$write_total / $write_count}]
  puts [format "%-40s %-4s read pins %.1f um, write pins %.1f um" $macro [$inst getOrient] [um $read_y] [um $write_y]]
  if {[$inst getOrient] ni {MX R180} || $read_y <= $write_y} {
    fail "$macro is [$inst getOrient], its read pins do not face north"
  }
}
if {[llength $windows] != 4} {
  fail "[llength $windows] window macros, the plan has 4"
}

# keep-outs: no free row within the halo of a macro, unless the macro carries its own halo
set halo 2.0
set margin [ord::microns_to_dbu $halo]
set rows [lmap row [$block getRows] {$row getBBox}]
set hard [lmap blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  $blockage getBBox
}]

proc covered {boxes left bottom right top} {
  foreach box $boxes {
    if {[$box xMin] <= $left && [$box yMin] <= $bottom && [$box xMax] >= $right && [$box yMax] >= $top} {
      return 1
    }
  }
  return 0
}

foreach inst $macros {
  set macro [plain [$inst getName]]
  set keep [$inst getHalo]
  if {$keep ne "NULL" && [$keep xMin] >= $margin && [$keep yMin] >= $margin && [$keep xMax] >= $margin && [$keep yMax] >= $margin} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $margin}]
  set bottom [expr {[$box yMin] - $margin}]
  set right [expr {[$box xMax] + $margin}]
  set top [expr {[$box yMax] + $margin}]
  foreach row $rows {
    if {[$row xMin] < $right && $left < [$row xMax] && [$row yMin] < $top && $bottom < [$row yMax] &&
        ![covered $hard [expr {max($left, [$row xMin])}] [expr {max($bottom, [$row yMin])}] \
          [expr {min($right, [$row xMax])}] [expr {min($top, [$row yMax])}]]} {
      fail [format "%s has no %.1f um keep-out: a row at y %.2f um reaches it" $macro $halo [um [$row yMin]]]
      break
    }
  }
}
puts [format "keep-outs: %.1f um around %d macros" $halo [llength $macros]]

# channel of each window pair, between its two macros, clear of both halos
foreach half {low high} {
  set pair {}
  foreach inst $windows {
    if {[string match *.$half.* [plain [$inst getName]]]} {
      lappend pair [$inst getBBox]
    }
  }
  if {[llength $pair] != 2} {
    fail "window pair $half has [llength $pair] macros"
    continue
  }
  lassign $pair one two
  set gap_x [expr {max([$one xMin], [$two xMin]) - min([$one xMax], [$two xMax])}]
  set gap_y [expr {max([$one yMin], [$two yMin]) - min([$one yMax], [$two yMax])}]
  set channel [expr {[um [expr {max($gap_x, $gap_y)}]] - 2 * $halo}]
  puts [format "window pair %-4s channel %.2f um between halos" $half $channel]
  if {$channel < 18.0} {
    fail [format "window pair %s channel %.2f um, under 18 um" $half $channel]
  }
}

# pin sides: streams north, everything else south
set north {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {![llength $boxes]} {
    fail "$port is not placed"
    continue
  }
  incr ports
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge "neither north nor south"
  }
  set planned [expr {[regexp {^(proto|inst|label)_} $port] ? "north" : "south"}]
  if {$edge ne $planned} {
    fail "$port is on the $edge edge, the plan puts it $planned"
  }
  set share [expr {double($x - [$die xMin]) / [$die dx]}]
  if {[string match proto_* $port] && $share > 0.70 || [regexp {^(inst|label)_} $port] && $share < 0.70} {
    fail [format "%s at %.0f%% of the north edge, outside its section" $port [expr {100 * $share}]]
  }
  if {$edge eq "north"} {
    lappend north [list $x $port]
  }
}
puts "ports: $ports signal ports placed, [llength $north] on the north edge"

# north order as the pin order file gives it, prototype byte 0 westmost
set sections {}
set handle [open $pin_order]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] == 3 && [lindex $line 0] in {north south}} {
    lappend sections [list [lindex $line 0] [lindex $line 1] {}]
  } elseif {[llength $line] == 1 && [llength $sections]} {
    lset sections end 2 [concat [lindex $sections end 2] [list $line]]
  } else {
    close $handle
    stop "$pin_order line $number not understood: $line"
  }
}
close $handle
set expected {}
foreach section [lsort -real -index 1 [lsearch -all -inline -index 0 $sections north]] {
  lappend expected {*}[lindex $section 2]
}
set actual [lmap pin [lsort -integer -index 0 $north] {lindex $pin 1}]
if {$actual ne $expected} {
  set index 0
  while {[lindex $actual $index] eq [lindex $expected $index]} {
    incr index
  }
  fail "north pin $index from the west is [lindex $actual $index], the pin order gives [lindex $expected $index]"
}
set previous 0
foreach port $actual {
  if {[regexp {^proto_data\[([0-9]+)\]$} $port -> bit]} {
    if {$bit / 8 < $previous} {
      fail "$port lies east of a higher prototype byte"
      break
    }
    set previous [expr {$bit / 8}]
  }
}
if {![regexp {^proto_data\[[0-7]\]$} [lindex $actual 0]]} {
  fail "westmost north pin is [lindex $actual 0], not prototype byte 0"
}

# Routing layers: signals on M2 to M7 in every setting of the flow, and no grid, pin or obstruction on
# M8 or M9. Routed wires are left to the sign-off routing check.
set settings 0
foreach script [glob -nocomplain flow/*.tcl] {
  set handle [open $script]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    if {[regexp {^\s*set_routing_layers\s} $line]} {
      incr settings
      if {![regexp -- {-signal\s+(\S+)-(\S+)} $line -> low high] || $low ne "M2" || $high ne "M7"} {
        fail "$script:$number: signal layers not M2 to M7: [string trim $line]"
      }
      if {[regexp -- {-clock\s+M(\d+)-M(\d+)} $line -> low high] && ($low < 2 || $high > 7)} {
        fail "$script:$number: clock layers outside M2 to M7: [string trim $line]"
      }
    }
    foreach {option level} {-bottom_routing_layer 2 -min_routing_layer 2 -top_routing_layer 7 -max_routing_layer 7} {
      if {[regexp -- "$option\\s+M(\\d+)" $line -> found] && $found != $level} {
        fail "$script:$number: $option M$found, the signal layers are M2 to M7"
      }
    }
  }
  close $handle
}
if {!$settings} {
  fail "no set_routing_layers in flow/*.tcl"
}
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
puts "routing layers: $settings settings in the flow, database M$low to M$high"
if {$low != 2 || $high != 7} {
  fail "database routing layers M$low to M$high, not M2 to M7"
}

proc layer_name {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getName]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getTopLayer] getName]
}

set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[layer_name $box] in {M8 M9}} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_name $box] in {M8 M9}} {
        incr high_shapes
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[layer_name [$obstruction getBBox]] in {M8 M9}} {
    incr high_shapes
  }
}
if {$high_shapes} {
  fail "$high_shapes shapes on M8 or M9, which belong to the chip"
}

# scan ports, then the chains once the flops are scan flops
foreach bus {scan_in scan_out} {
  set count 0
  for {set bit 0} {$bit < 16} {incr bit} {
    if {[$block findBTerm "$bus\[$bit\]"] ne "NULL"} {
      incr count
    }
  }
  if {$count != 16} {
    fail "$count of 16 $bus ports"
  }
}

proc passes {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# sinks of a net, looking through buffers and inverters
proc sinks {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[passes [[$iterm getInst] getMaster]]} {
      lappend found {*}[sinks [output_net [$iterm getInst]]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "none"}]
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL" && [passes [$inst getMaster]]} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return "[plain [$inst getName]]"
    }
    set iterm $next
  }
  return loop
}

set flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend flops $inst
    if {[string match SDF* [$master getName]]} {
      incr scan_flops
    }
  }
}
if {!$scan_flops} {
  puts "scan: ports present, [llength $flops] flops, none a scan flop yet, so the chains wait for scan insertion"
} else {
  if {$scan_flops != [llength $flops]} {
    fail "[expr {[llength $flops] - $scan_flops}] of [llength $flops] flops are not scan flops"
  }
  set chains {}
  set stitched 0
  for {set bit 0} {$bit < 16} {incr bit} {
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    if {$bterm eq "NULL"} {
      continue
    }
    set next [sinks [$bterm getNet]]
    set length 0
    set clocks {}
    set last none
    while {1} {
      set scan_pins [lsearch -all -inline -regexp [lmap sink $next {
        expr {[string match *BTerm* $sink] ? "port [$sink getName] $sink" : "pin [[$sink getMTerm] getName] $sink"}
      }] {^(pin SI |port scan_out)}]
      if {[llength $scan_pins] != 1} {
        fail "chain from scan_in\[$bit\] forks or breaks after $length flops"
        break
      }
      lassign [lindex $scan_pins 0] kind pin object
      if {$kind eq "port"} {
        lappend chains [list $bit $pin $length [lsort -unique $clocks] $last]
        break
      }
      set inst [$object getInst]
      incr length
      if {$length > [llength $flops]} {
        fail "chain from scan_in\[$bit\] loops"
        break
      }
      lappend clocks [clock_port [$inst findITerm CLK]]
      set last [plain [$inst getName]]
      set next [sinks [output_net $inst]]
    }
    incr stitched $length
  }
  set on_clk 0
  set on_ring 0
  foreach chain $chains {
    lassign $chain bit out length clocks last
    puts [format "  chain scan_in\[%d\] to %s: %d flops on %s" $bit $out $length [join $clocks ,]]
    if {$clocks eq "clk"} {
      incr on_clk
    } elseif {$clocks eq "ring_clk"} {
      incr on_ring
    } else {
      fail "chain from scan_in\[$bit\] is clocked by [join $clocks {, }]"
    }
    if {[regexp {\.sync_q\[0\]} $last]} {
      fail "chain from scan_in\[$bit\] ends on the synchronizer's first stage $last"
    }
  }
  puts "scan: [llength $chains] chains, $on_clk on clk, $on_ring on ring_clk, $stitched of $scan_flops scan flops stitched"
  if {[llength $chains] != 16 || $on_clk != 15 || $on_ring != 1} {
    fail "[llength $chains] chains ($on_clk on clk, $on_ring on ring_clk), the plan has 16 (15 and 1)"
  }
  if {$stitched != $scan_flops} {
    fail "[expr {$scan_flops - $stitched}] scan flops on no chain"
  }
}

if {[llength $failures] > 1} {
  stop "[lindex $failures 0] (and [expr {[llength $failures] - 1}] more)"
} elseif {[llength $failures]} {
  stop [lindex $failures 0]
}
puts "$name: pass"
