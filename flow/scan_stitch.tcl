# scan flops by clock, through the clock gates
set domain [dict create]
set gated [dict create]
foreach clock {clk ring_clk} {
  set queue [list [list [[$block findBTerm $clock] getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net behind_gate
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        dict set domain [$inst getName] $clock
        dict set gated [$inst getName] $behind_gate
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend queue [list [[$inst findITerm GCLK] getNet] 1]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [list [$output getNet] $behind_gate]
          }
        }
      }
    }
  }
}
set flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  $inst getName
}]
if {[dict size $domain] != [llength $flops]} {
  error "scan: [expr {[llength $flops] - [dict size $domain]}] scan flops on neither clock"
}

# A synchronizer's first stage is kept directly ahead of its second, so that no chain ends on
# it and its output feeds only the next stage in both modes.
set clean [dict create]
foreach name $flops {
  dict set clean [string map {\\ {}} $name] $name
}
set units [dict create clk {} ring_clk {}]
set seconds {}
foreach name $flops {
  set plain [string map {\\ {}} $name]
  if {[string first {sync_q[0]} $plain] >= 0} {
    set second [dict get $clean [string map {{sync_q[0]} {sync_q[1]}} $plain]]
    if {[dict get $domain $second] ne [dict get $domain $name]} {
      error "scan: $plain and its second stage are on different clocks"
    }
    lappend seconds $second
    dict lappend units [dict get $domain $name] [list $name $second]
  }
}
foreach name $flops {
  if {$name ni $seconds && [string first {sync_q[0]} [string map {\\ {}} $name]] < 0} {
    dict lappend units [dict get $domain $name] [list $name]
  }
}

proc unit_location {unit} {
  lassign [[[ord::get_db_block] findInst [lindex $unit 0]] getLocation] x y
  return [list $x $y]
}

# Each chain covers a column strip of equal flop count, up its west half and down its east
# half, so that both ends lie at the strip's south end near the scan ports. Rows are walked
# in alternating directions.
proc strip_order {units} {
  set row [ord::microns_to_dbu 0.27]
  set keyed [lmap unit $units {concat [unit_location $unit] [list $unit]}]
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {1 -1} {
    set rows [dict create]
    foreach entry $part {
      dict lappend rows [expr {[lindex $entry 1] / $row}] $entry
    }
    set turn 0
    foreach y [lsort -integer [expr {$direction > 0 ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
      set members [lsort -integer [expr {$turn ? "-decreasing" : "-increasing"}] -index 0 [dict get $rows $y]]
      foreach entry $members {
        lappend order [lindex $entry 2]
      }
      set turn [expr {!$turn}]
    }
  }
  return $order
}

proc split_chains {units count} {
  set keyed [lsort -integer -index 0 [lmap unit $units {concat [unit_location $unit] [list $unit]}]]
  set total 0
  foreach entry $keyed {
    incr total [llength [lindex $entry 2]]
  }
  set chains {}
  set strip {}
  set taken 0
  foreach entry $keyed {
    lappend strip [lindex $entry 2]
    incr taken [llength [lindex $entry 2]]
    if {$taken >= round(double([llength $chains] + 1) * $total / $count)} {
      lappend chains [concat {*}[strip_order $strip]]
      set strip {}
    }
  }
  if {[llength $strip]} {
    lappend chains [concat {*}[strip_order $strip]]
  }
  if {[llength $chains] != $count} {
    error "scan: [llength $chains] chains made, $count wanted"
  }
  return $chains
}

set chains [concat [split_chains [dict get $units clk] 15] [split_chains [dict get $units ring_clk] 1]]

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to the scan_out buffer
set index 0
foreach chain $chains {
  set previous [[$block findBTerm scan_in\[$index\]] getNet]
  foreach name $chain {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_scan]
      [$flop findITerm QN] connect $previous
    }
  }
  set port_buffer [[[[$block findBTerm scan_out\[$index\]] getNet] getFirstOutput] getInst]
  [$port_buffer findITerm A] connect $previous
  if {[string first {sync_q[0]} [string map {\\ {}} [lindex $chain end]]] >= 0} {
    error "scan: chain $index ends on a synchronizer's first stage"
  }
  incr index
}

# buffer_ports put buffers of its own at scan_out, so the synthesized ones that the ties drove
# now hang loose on both sides
set loose 0
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr loose
    }
  }
}

# input buffers for the scan ports, which buffer_ports left out while they drove nothing
for {set index 0} {$index < 16} {incr index} {
  insert_buffer -net scan_in\[$index\] -buffer_cell BUFx2_ASAP7_75t_$vt \
    -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index
}

# chain list, scan_in first; every stage inverts, because SI takes the previous QN
set handle [open $flow_dir/3_place_chains.rpt w]
puts $handle "chains: [llength $chains], flops: [llength $flops], every stage inverts (QN to SI), loose buffers removed $loose"
set index 0
foreach chain $chains {
  set name [lindex $chain 0]
  set gated_count 0
  foreach name $chain {
    incr gated_count [dict get $gated $name]
  }
  puts $handle "chain $index clock [dict get $domain [lindex $chain 0]] in scan_in\[$index\] out scan_out\[$index\]\
    length [llength $chain] gated $gated_count"
  foreach name $chain {
    puts $handle "  [string map {\\ {}} $name]"
  }
  incr index
}
close $handle
