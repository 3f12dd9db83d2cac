source flow/corners.tcl
source flow/reports.tcl
source flow/slice_bands.tcl
source flow/port_registers.tcl
source flow/scan_order.tcl

set report $flow_dir/4_cts_checks.rpt
file delete $report

read_db $flow_dir/3_place.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
source $kit/setRC.tcl
set_dont_use $dont_use
free_hold_cells

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 to M7, and M5
# has 19.
set_wire_rc -clock -layer M5
read_constraints constraints/func.sdc $report

# The tree builder puts macros on a tree of their own, clocked well ahead of the flops, so their
# clock pins leave the net now and join the register tree after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# flops straight on a clock port, for the macros' leaves
set ungated {}
foreach clock {clk ring_clk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend ungated [list $clock [$iterm getInst]]
    }
  }
}

# tree
set tree_buffer BUFx12_ASAP7_75t_$vt
repair_clock_inverters
# -balance_levels, because every gated branch carries a clock gate that the free branches lack
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets -buf_list $tree_buffer \
  -root_buf $tree_buffer
set_propagated_clock [all_clocks]

# Each macro clock pin hangs on the register tree as a leaf of its own: a buffer beside the pin,
# fed by a tap beside the tree buffer three levels above the nearest ungated flop's leaf. A pin
# loads 25 fF; one buffer for a macro's two pins under the leaf's parent clocked a label macro at
# 508 ps at SS, about 40 ps after its neighbours, and buffers hung straight on the upper nets
# loaded them so that port registers strayed 68 ps from the mean arrival. With the taps the
# macros come at 392 to 422 ps, among the gated flops that read them (364 to 384 ps), and the
# port registers stay within 28 ps. Paths into the macros had 100 ps of setup slack and paths
# out of them 400 ps (runs/cts_macro_leaves.rst).
set macro_levels [expr {[info exists ::env(MACRO_CLOCK_LEVELS)] ? $::env(MACRO_CLOCK_LEVELS) : 3}]
proc tree_net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      error "cts: no tree buffer drives [$net getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set joined {}
set index 0
foreach entry $macro_clocks {
  lassign $entry name pin clock
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm $pin] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  foreach candidate $ungated {
    lassign $candidate flop_clock flop
    if {$flop_clock ne $clock} {
      continue
    }
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $flop]
    }
  }
  if {$best eq ""} {
    error "cts: no ungated $clock flop near $name"
  }
  set parent [tree_net_above [[[lindex $best 1] findITerm CLK] getNet] $macro_levels]
  # a tap beside the tree buffer that drives the parent net, so that the long wire to the macro
  # loads the tap and not the tree above the flops
  lassign [[[$parent getFirstOutput] getInst] getLocation] tap_x tap_y
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] macro_clock_tap_$index]
  set trunk [odb::dbNet_create $block macro_clock_trunk_$index]
  $trunk setSigType CLOCK
  [$tap findITerm A] connect $parent
  [$tap findITerm Y] connect $trunk
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] macro_clock_buffer_$index]
  set leaf [odb::dbNet_create $block macro_clock_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $leaf
  [$inst findITerm $pin] connect $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend joined [format "%s/%s under %s, beside %s" $name $pin [$parent getName] [[lindex $best 1] getName]]
  incr index
}
detailed_placement

# scan chains taken leaf by leaf, so that fewer QN to SI hops cross leaves and need hold delay
set scan_hops [order_chains_by_leaf 16 $flow_dir/4_cts_chains.rpt]

# timing with the built tree: port budgets now count from the mean clock arrival
set ::clock_tree_built 1
read_constraints constraints/func.sdc $report
set macro_clock_pins [set_macro_hold_margin $macro_hold_extra]
estimate_parasitics -placement
sta::redirect_file_begin $flow_dir/4_cts_skew.rpt
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
sta::redirect_file_end

# Shift paths are repaired with the functional ones. Every QN to SI hop is timed for hold under
# the functional case analysis too, and scan_en is left free only so that its own net is repaired.
set hold_margin 12
set before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -repair_tns 100 -verbose
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -verbose
set after_hold [llength [$block getInsts]]
set_case_analysis 0 [get_ports scan_en]

# legalize
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports and checks
report_stage 4_cts
set handle [open $flow_dir/4_cts_summary.rpt a]
puts $handle "cells added by setup repair [expr {$after_setup - $before}], by hold repair [expr {$after_hold - $after_setup}] (margin $hold_margin ps, $macro_hold_extra ps more at $macro_clock_pins macro clock pins)"
puts $handle "scan hops between clock leaves [lindex $scan_hops 0] before ordering, [lindex $scan_hops 1] after"
foreach line $joined {
  puts $handle "macro clock $line"
}
close $handle
report_port_registers $flow_dir/4_cts_ports.rpt
check_constraints $report
check_macros $report
check_supplies $report
if {[check_slices $::env(MULT_LANES) $flow_dir/4_cts_slices.rpt]} {
  error "slice registers outside their band, see $flow_dir/4_cts_slices.rpt"
}

# flow/cts_shift.tcl repairs scan-shift hold on this database in a session of its own
write_db $flow_dir/4_cts_func.tmp.odb
file rename -force $flow_dir/4_cts_func.tmp.odb $flow_dir/4_cts_func.odb
