# The spare set of the specification (Spare cells) on a placed or routed database: each group's
# flops by clock and gates by master, every spare placed within reach of its unit's registers,
# every flop clocked from its clock's port and in a scan chain, and every other spare input tied
# low. A spare whose inputs an ECO has taken from the tie is counted as used, not as a fault.
set name check-spares
source scripts/check_faults.tcl

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/3_place.odb"}]
if {![file exists $db_file]} {
  stop "$db_file is missing"
}
if {[catch {read_db $db_file} message]} {
  stop "$db_file can't be read: $message"
}
set block [ord::get_db_block]
puts "$name: [file tail $db_file]"

# the plan, as the specification gives it, written here apart from flow/spares.tcl so that each
# holds the other to it: group, units, flops by clock; the gates of every group
set groups {
  ring   {ring_node}   {ring_clk 40}
  config {config_sync} {ring_clk 20 clk 20}
  ingest {inst_ingest} {clk 40}
}
set gates {
  INVx1 16 NOR2x1 16 AO21x1 12 AOI21x1 12 OAI21x1 12 XOR2x2 10 NAND2x1 10 BUFx2 8 AND2x2 6 AO22x1 4
  MAJx2 4
}
# farthest a spare may lie from the mean place of its unit's registers
set reach 20.0

proc master_kind {inst} {
  regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {} kind
  return $kind
}

# the clock port that a pin's net comes from, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set kind [master_kind $inst]
    if {[regexp {^(BUF|INV|HB|CKINV)} $kind]} {
      set input [$inst findITerm A]
    } elseif {[string match ICG* $kind]} {
      set input [$inst findITerm CLK]
    } else {
      return ""
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# is a net driven by a low tie cell and nothing else
proc tied_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIELO* [master_kind [$driver getInst]]]}]
}

set spares [dict create]
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[regexp {^spare_([a-z]+)_} $inst_name -> group]} {
    dict lappend spares $group $inst
  }
}

set used 0
set total 0
foreach {group units flops} $groups {
  # the mean place of the units' registers
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [master_kind $inst]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set plain [string map {\\ {}} [$inst getName]]
    foreach unit $units {
      if {[string match $unit.* $plain]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr registers
      }
    }
  }
  if {!$registers} {
    stop "no registers of $units"
  }
  set centre_x [expr {$sum_x / $registers}]
  set centre_y [expr {$sum_y / $registers}]

  set cells [expr {[dict exists $spares $group] ? [dict get $spares $group] : {}}]
  set count [dict create]
  set group_used 0
  set far 0
  foreach inst $cells {
    set kind [master_kind $inst]
    if {[string match TIELO* $kind]} {
      continue
    }
    incr total
    if {![$inst isPlaced]} {
      fail "[$inst getName] is not placed"
      continue
    }
    lassign [$inst getLocation] x y
    set distance [um [expr {hypot($x - $centre_x, $y - $centre_y)}]]
    if {$distance > $reach} {
      incr far
    }
    set free 1
    if {$kind eq "SDFHx1"} {
      set clock [clock_source [$inst findITerm CLK]]
      dict incr count "flop $clock"
      if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm QN] getNet] eq "NULL"} {
        fail "[$inst getName] is in no scan chain"
      }
      if {[[$inst findITerm SE] getNet] eq "NULL"} {
        fail "[$inst getName] has no scan enable"
      }
      set free [tied_low [[$inst findITerm D] getNet]]
    } else {
      dict incr count $kind
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![tied_low [$iterm getNet]]} {
          set free 0
        }
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $free} {
          fail "[$inst getName] drives a net while its inputs are tied"
        }
      }
    }
    if {!$free} {
      incr group_used
    }
  }
  incr used $group_used
  if {$far} {
    fail [format "group %s: %d cells more than %.0f um from the mean place of its registers" $group $far $reach]
  }
  set wanted [dict create]
  foreach {clock number} $flops {
    dict set wanted "flop $clock" $number
  }
  foreach {gate number} $gates {
    dict set wanted $gate $number
  }
  foreach key [lsort -unique [concat [dict keys $wanted] [dict keys $count]]] {
    set have [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]
    set want [expr {[dict exists $wanted $key] ? [dict get $wanted $key] : 0}]
    if {$have != $want} {
      fail "group $group: $have $key, the plan has $want"
    }
  }
  puts [format "group %-6s near %s at (%.1f, %.1f) um: %d spares, %d used" $group $units [um $centre_x] \
    [um $centre_y] [expr {[llength $cells] - [llength [lsearch -all -glob [lmap c $cells {master_kind $c}] TIELO*]]}] \
    $group_used]
}
set planned [lmap {group units flops} $groups {set group}]
foreach group [dict keys $spares] {
  if {$group ni $planned} {
    fail "cells of group $group, which the plan does not have"
  }
}

if {[llength $failures]} {
  puts "$name: FAIL: [llength $failures] faults"
  exit 1
}
puts "$name: pass, $total spares in 3 groups, $used used"
