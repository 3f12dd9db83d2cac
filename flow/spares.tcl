# Spare cells for metal-only changes (specification, Spare cells): three groups, each of 40 scan
# flip-flops and 110 gates, placed near the registers of the units where register changes land.
# The flops are plain scan flops on a clock's root net, so that the scan chains and the clock tree
# take them like any other; every spare input is tied low and every output is left open. Sourced
# by flow/place.tcl after global placement, before the chains are stitched; the cells are left
# where they are put, and detailed placement legalizes them with the rest.

# group: the units whose registers it sits among, and its flops by clock
set spare_groups {
  ring   {ring_node}   {ring_clk 40}
  config {config_sync} {ring_clk 20 clk 20}
  ingest {inst_ingest} {clk 40}
}

# the gates of a group, in proportion to the masters that synthesis uses most
set spare_gates {
  INVx1 16 NOR2x1 16 AO21x1 12 AOI21x1 12 OAI21x1 12 XOR2x2 10 NAND2x1 10 BUFx2 8 AND2x2 6 AO22x1 4
  MAJx2 4
}
set spare_flop SDFHx1
set spare_pins_per_tie 16

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::vt]
  if {$master eq "NULL"} {
    error "spares: no master ${name}_ASAP7_75t_$::vt"
  }
  return $master
}

# the scan enable net that every scan flop's SE is on
set spare_se_net NULL
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set spare_se_net [[$inst findITerm SE] getNet]
    break
  }
}
if {$spare_se_net eq "NULL"} {
  error "spares: no scan flop to take the scan enable net from"
}

set spare_row [ord::microns_to_dbu 0.27]
set spare_pitch [ord::microns_to_dbu 1.08]
set spare_report {}
set spare_area 0.0
set spare_count 0
foreach {group units flops} $spare_groups {
  # the centre of the units' registers after global placement
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach unit $units {
      if {[string match $unit.* $name]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    error "spares: no registers of $units"
  }
  set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

  # the cells, in a square block around the centre that detailed placement then legalizes
  set cells {}
  foreach {clock count} $flops {
    set clock_net [[$block findBTerm $clock] getNet]
    for {set index 0} {$index < $count} {incr index} {
      set flop [odb::dbInst_create $block [spare_master $spare_flop] spare_${group}_flop_${clock}_$index]
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SE] connect $spare_se_net
      lappend cells $flop
    }
  }
  foreach {gate count} $spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [odb::dbInst_create $block [spare_master $gate] spare_${group}_[string tolower $gate]_$index]
    }
  }

  # ties: every input but a flop's clock, scan enable and scan input, a tie cell for each
  # $spare_pins_per_tie of them
  lassign $tie_low tie_name tie_pin
  set tie_master [[ord::get_db] findMaster $tie_name]
  set ties 0
  set tied 0
  set tie_net NULL
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      if {$tied % $spare_pins_per_tie == 0} {
        set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$ties]
        set tie_net [odb::dbNet_create $block spare_${group}_tie_$ties]
        [$tie findITerm $tie_pin] connect $tie_net
        lappend cells $tie
        incr ties
      }
      $iterm connect $tie_net
      incr tied
    }
  }

  set side [expr {int(ceil(sqrt([llength $cells])))}]
  set index 0
  set area 0.0
  foreach cell $cells {
    set column [expr {$index % $side - $side / 2}]
    set row [expr {$index / $side - $side / 2}]
    $cell setLocation [expr {$centre_x + $column * $spare_pitch}] [expr {$centre_y + $row * $spare_row}]
    $cell setPlacementStatus PLACED
    set master [$cell getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr index
  }
  set spare_area [expr {$spare_area + $area}]
  incr spare_count [llength $cells]
  lappend spare_report [format "group %s near %s at (%.1f, %.1f) um: %d cells, %d tie cells for %d inputs, %.2f um2" \
    $group $units [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] [llength $cells] $ties $tied $area]
}

set handle [open $flow_dir/3_place_spares.rpt w]
puts $handle [join $spare_report \n]
puts $handle [format "spare cells: %d, %.2f um2" $spare_count $spare_area]
close $handle
