source flow/corners.tcl
source flow/reports.tcl
source flow/slice_bands.tcl
source flow/electrical.tcl

set mode $::env(ECO_MODE)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
# The stage runs alone, so its detailed route takes more threads than the flow's other stages.
set_thread_count $::env(ECO_THREADS)
set report $flow_dir/${to}_checks.rpt
file delete $report
set start [clock seconds]

read_db $flow_dir/$from.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
source $kit/setRC.tcl
set_dont_use $dont_use
free_hold_cells
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc $report
read_spef -corner ss $flow_dir/$from.spef
read_spef -corner ff $flow_dir/$from.spef

# the pins of a net, by instance and master pin, and its ports
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# hold misses at SS and FF on the current parasitics: endpoint pin, worst hold slack and worst setup
# slack at SS, in ps
proc hold_misses {} {
  set misses [dict create]
  foreach scene {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1] {
      set pin [get_full_name [$path_end pin]]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $misses $pin] || $slack < [lindex [dict get $misses $pin] 0]} {
        dict set misses $pin [list $slack]
      }
    }
  }
  dict for {pin values} $misses {
    # an endpoint without a setup check takes any cell
    set setup 1e6
    if {[llength [get_pins -quiet $pin]]} {
      set path_end [lindex [find_timing_paths -path_delay max -scenes ss -to [get_pins $pin]] 0]
      if {$path_end ne ""} {
        set setup [sta::time_sta_ui [$path_end slack]]
      }
    }
    dict set misses $pin [list [lindex $values 0] $setup]
  }
  return $misses
}

# an inserted cell's delay from A to Y, in ps, at one scene
proc cell_delay {name scene kind} {
  sta::redirect_string_begin
  report_dcalc -from [get_pins $name/A] -to [get_pins $name/Y] -scene $scene -$kind
  set text [sta::redirect_string_end]
  set delays [regexp -all -inline {Delay = ([-0-9.]+)} $text]
  if {![llength $delays]} {
    error "eco: no delay from $name/A to $name/Y at $scene"
  }
  set values [lmap {match value} $delays {set value}]
  tcl::mathfunc::max {*}$values
}

# One delay cell in front of each missing endpoint, beside it: the smallest cell whose delay at FF
# covers the miss and the hold margin and whose delay at SS leaves the setup margin. An endpoint
# that no cell serves keeps its miss and is reported.
proc mend_hold {misses hold_margin setup_margin prefix} {
  global vt
  set candidates [lmap cell {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {string cat $cell _ASAP7_75t_ $vt}]
  set report {}
  set index 0
  dict for {pin values} $misses {
    lassign $values hold setup
    if {[llength [get_pins -quiet $pin]] == 0} {
      lappend report [format "%s: hold %.1f ps, a port, not mended" $pin $hold]
      continue
    }
    set need [expr {$hold_margin - $hold}]
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell [lindex $candidates 0] -load_pins [get_pins $pin] -buffer_name ${prefix}${index}_ \
      -net_name ${prefix}${index}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr index
    # the tool may number the name that it was given, so the cell is found as the endpoint's driver
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    set name [get_full_name [get_cells -of_objects $driver]]
    if {![string match $prefix* $name]} {
      error "eco: $pin is not driven by the inserted cell but by $name"
    }
    set chosen ""
    foreach cell $candidates {
      replace_cell $name $cell
      set fast [cell_delay $name ff min]
      set slow [cell_delay $name ss max]
      if {$slow + $setup_margin > $setup} {
        break
      }
      set chosen $cell
      if {$fast >= $need} {
        break
      }
    }
    if {$chosen eq ""} {
      remove_buffers $name
      lappend report [format "%s: hold %.1f ps, setup %.1f ps, no cell fits" $pin $hold $setup]
      continue
    }
    replace_cell $name $chosen
    lappend report [format "%s: hold %.1f ps, setup %.1f ps, %s %s (%.1f ps at FF, %.1f ps at SS)" $pin $hold \
      $setup $name $chosen [cell_delay $name ff min] [cell_delay $name ss max]]
  }
  return $report
}

set electrical [electrical_violations]
set handle [open $flow_dir/$to.rpt w]
puts $handle [format "%s mode before: %s; slew and capacitance violations %d" $mode [corner_slacks] $electrical]
close $handle

# A later round repairs only what the round before it left: timing that the extraction misses, or
# slew and capacitance limits that its route broke.
if {[info exists ::env(ECO_ONLY_IF_MISSED)] && [corners_met 0] && $electrical == 0} {
  set handle [open $flow_dir/$to.rpt a]
  puts $handle "repair: not run, $mode mode met at both corners; nets rerouted 0"
  puts $handle [format "runtime %d s" [expr {[clock seconds] - $start}]]
  close $handle
  file copy -force $flow_dir/$from.odb $flow_dir/$to.tmp.odb
  file copy -force $flow_dir/$from.spef $flow_dir/$to.spef
  report_stage $to
  check_constraints $report
  file rename -force $flow_dir/$to.tmp.odb $flow_dir/$to.odb
  exit
}

# The residual round works on the hold misses that the extraction reads, before any repair command
# re-estimates the nets that it tries: in release 1.2's second run, repair_timing read three misses
# of the first round's extraction (-4.6 ps at FF) as met after its trials, and added nothing.
set residual [info exists ::env(ECO_ONLY_IF_MISSED)]
if {$residual && $electrical == 0} {
  set misses [hold_misses]
}

# the database as routed
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [net_pins $net]
  }
}
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
if {$fillers} {
  remove_fillers
}

# repair with the extracted parasitics
global_route -start_incremental
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
set hold_margin 4
# Hold buffers go only where setup keeps this much slack. In release 1.2's first run one HB4xp67
# (103 ps at SS) went onto a path that the repair's estimate left met, and the extraction after its
# reroute read -1.8 ps (upsampler.issue_desc[5], runs/release_1_2.rst).
set setup_margin 10
# The first round repairs slew and capacitance with 5% to spare. Every round routes the whole block
# again, which moves wires that no repair touched: in release 1.4's second round one net of 107 sinks
# that its extraction read within the 320 ps limit came out at 325.8 ps at FF. A later round that
# finds a limit broken leaves 20% to spare, and reads the hold misses after that repair, whose buffers
# move arrivals (on that database: 26 buffers in 15 nets, runs/release_1_4.rst).
set electrical_margin 20
if {$residual} {
  if {$electrical} {
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    if {$mode eq "func"} {
      set_case_analysis 0 [get_ports scan_en]
    }
    set misses [hold_misses]
    if {$mode eq "func"} {
      unset_case_analysis [get_ports scan_en]
    }
  }
  repair_timing -setup -verbose
  set residual_cells [mend_hold $misses $hold_margin $setup_margin hold_${mode}_]
} else {
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -verbose
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# only the new and resized cells are legalized
set added {}
set resized {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $name
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set removed [expr {[dict size $masters] - [llength [$block getInsts]] + [llength $added]}]
if {[llength $added] || [llength $resized]} {
  detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wires
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list {*}[$inst getLocation] [$inst getOrient]]
      && $name ni $resized} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  destroy_wire $net
}
global_connect
tee -variable routing [list global_route -end_incremental -congestion_report_file $flow_dir/${to}_congestion.rpt \
  -verbose]
set overflow [expr {[dict size $touched] ? [overflow $routing] : 0}]

set handle [open $flow_dir/$to.rpt a]
puts $handle [format "repair (hold margin %d ps%s): %d cells added, %d resized, %d removed, %d fillers removed" \
  $hold_margin [expr {$residual && $electrical ? ", slew and capacitance margin $electrical_margin%" : ""}] \
  [llength $added] [llength $resized] $removed $fillers]
if {$residual} {
  puts $handle "residual hold misses on the extraction: [dict size $misses]"
  foreach line $residual_cells {
    puts $handle "  $line"
  }
}
close $handle
if {$overflow > 0} {
  error "eco: global route overflow $overflow"
}

# A pin that the router finds without an access point (DRT-1231) stops the route, which then runs
# again with that pin's net torn up as well.
if {[dict size $touched] == 0 && $removed == 0} {
  set handle [open $flow_dir/$to.rpt a]
  puts $handle "detailed route: not run, no net changed; nets rerouted 0"
  puts $handle [format "%s mode after: %s" $mode [corner_slacks]]
  puts $handle [format "runtime %d s" [expr {[clock seconds] - $start}]]
  close $handle
  file copy -force $flow_dir/$from.odb $flow_dir/$to.tmp.odb
  file copy -force $flow_dir/$from.spef $flow_dir/$to.spef
} else {
  # An incremental route of this block leaves spacing markers between clock wires and the rails,
  # far from the changed nets, which no later iteration clears (199 in release 1.3's first func
  # round), so every net is routed again from the guides, as in the detailed-route stage.
  set wired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      destroy_wire $net
      incr wired
    }
  }
  # the trunk's guides, as in the detailed-route stage
  source flow/clock_trunk.tcl
  trunk_guides clock_root_net M5 M6

  set route_start [clock seconds]
  set attempts 1
  while {[catch {tee -variable routing [list detailed_route -output_drc $flow_dir/${to}_drc.rpt -verbose 1]} message]} {
    set stranded [regexp -all -inline {Pin (\S+) does not have access point} $routing]
    if {![string match *DRT-1231* $message] || [llength $stranded] == 0 || $attempts == 3} {
      error "eco: detailed route stopped: $message"
    }
    foreach {line pin} $stranded {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        destroy_wire [$iterm getNet]
      }
    }
    incr attempts
  }
  set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $routing] end]
  if {$violations eq ""} {
    error "eco: no violation count in the router's output"
  }
  set handle [open $flow_dir/$to.rpt a]
  puts $handle [format "detailed route: %d s, %d run(s), router violations %d; nets changed %d, nets rerouted %d" \
    [expr {[clock seconds] - $route_start}] $attempts $violations [dict size $touched] $wired]
  close $handle
  if {$violations > 0} {
    error "eco: $violations router violations, see $flow_dir/${to}_drc.rpt"
  }
  if {![design_is_routed]} {
    error "eco: unrouted nets"
  }

  # The database is written before extraction, which drops the router's patches.
  write_db $flow_dir/$to.tmp.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $flow_dir/$to.spef
  read_spef -corner ss $flow_dir/$to.spef
  read_spef -corner ff $flow_dir/$to.spef
  set handle [open $flow_dir/$to.rpt a]
  puts $handle [format "%s mode after: %s; slew and capacitance violations %d" $mode [corner_slacks] \
    [electrical_violations]]
  puts $handle [format "runtime %d s" [expr {[clock seconds] - $start}]]
  puts $handle "added: $added"
  puts $handle "resized: $resized"
  close $handle
}

report_stage $to
check_constraints $report
if {[check_slices $::env(MULT_LANES) $flow_dir/${to}_slices.rpt]} {
  error "slice registers outside their band, see $flow_dir/${to}_slices.rpt"
}
file rename -force $flow_dir/$to.tmp.odb $flow_dir/$to.odb
