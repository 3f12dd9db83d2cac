source flow/corners.tcl
source flow/reports.tcl
source flow/slice_bands.tcl
source eco/hold_wires.tcl

set from $::env(ECO_FROM)
set stage $::env(ECO_TO)
set report $flow_dir/${stage}_checks.rpt
file delete $report
set start [clock seconds]

# Each run of this stage is one session (eco/eco.mk repeats it, six runs at most): a route, or a
# check of the route before it. The nets without wires are the ECO's; every other net keeps its
# wires and is held (eco/hold_wires.tcl), except those that earlier runs of the stage freed: nets
# on a pin without an access point (DRT-1231), which lose their wires, and held nets that a
# marker named, which keep their wires as the router's start. A route that ends clean is checked
# in the next run with every wire regular, since the router does not judge a held wire's line end
# against a new wire; the held nets that the check names are freed and routed again from the
# clean route, which is checked in turn. A second route in the same session stopped on guides
# that did not reach its pins (DRT-0218), hence a fresh session for each run.
set attempt $::env(ECO_ATTEMPT)
set last_attempt 6
proc read_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return $names
}
proc write_names {path names} {
  set handle [open $path w]
  puts $handle [join $names \n]
  close $handle
}
set stripped_file $flow_dir/${stage}_stripped.txt
set freed_file $flow_dir/${stage}_freed.txt
set eco_nets_file $flow_dir/${stage}_eco_nets.txt
set routed_db $flow_dir/${stage}_routed.odb
set check_file $flow_dir/${stage}.check
set full_file $flow_dir/${stage}.full
set runs_file $flow_dir/${stage}_runs.txt
if {$attempt == 1} {
  file delete $stripped_file $freed_file $eco_nets_file $routed_db $check_file $full_file $runs_file
}
set checking [file exists $check_file]
file delete $check_file
proc log_run {line} {
  global runs_file attempt start
  set handle [open $runs_file a]
  puts $handle "run $attempt: $line, [expr {[clock seconds] - $start}] s"
  close $handle
}

read_db [expr {[file exists $routed_db] ? $routed_db : "$flow_dir/$from.odb"}]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
source $kit/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc $report

foreach name [expr {$checking ? {} : [read_names $stripped_file]}] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: freed net $name is missing"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set free [dict create]
foreach name [read_names $eco_nets_file] {
  dict set free $name 1
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set free [$net getName] 1
  }
}
set unrouted [dict size $free]
write_names $eco_nets_file [dict keys $free]
set freed [read_names $freed_file]
foreach name $freed {
  dict set free $name 1
}

# a repair that changed nothing leaves the database and its extraction as they were
if {$unrouted == 0 && $attempt == 1 && [info exists ::env(ECO_SPEF)]} {
  set handle [open $flow_dir/$stage.rpt w]
  puts $handle "detailed route: not run, no net without wires; nets routed 0"
  close $handle
  file copy -force $flow_dir/$::env(ECO_SPEF) $flow_dir/$stage.spef
  file copy -force $flow_dir/$from.odb $flow_dir/$stage.odb
  exit
}

# The route before this run ended clean: nets that the router's check names against a new wire
# are freed and routed again from that route. 0.2 um is beyond the end-of-line and spacing reach
# of the kit's M2 to M7.
# a run that cannot finish asks for the next one by a file that eco/eco.mk reads
set retry_file $flow_dir/${stage}.retry
file delete $retry_file
proc next_run {path names reason} {
  global attempt last_attempt retry_file
  if {$attempt == $last_attempt || [llength $names] == 0} {
    error "eco route: $reason"
  }
  set handle [open $path a]
  puts $handle [join $names \n]
  close $handle
  close [open $retry_file w]
  error "eco route: $reason; [llength $names] nets freed for run [expr {$attempt + 1}]"
}
if {$checking} {
  lassign [held_against_wires $block [dict keys $free] [ord::microns_to_dbu 0.2] $flow_dir/${stage}_check.rpt] \
    against markers box
  log_run [format "check over (%s) um, %d markers, %d nets named against a new wire: %s" \
    [join [lmap value $box {ord::dbu_to_microns $value}]] $markers [llength $against] $against]
  if {[llength $against]} {
    next_run $freed_file $against "the router's check names [llength $against] held nets against the new wires"
  }
} else {
  # Markers against held wires do not clear with more passes, so a route stops after 16 passes
  # unless the run before it found markers among free nets alone, or it is the last route that can
  # still be checked.
  set passes [expr {$attempt < $last_attempt - 1 && ![file exists $full_file] ? [list -droute_end_iter 16] : {}}]
  file delete $full_file
  # cells that the start database lacks: the ECO's and its repair buffers
  set handle [open $flow_dir/$::env(ECO_START_CELLS)]
  set start_cells [dict create]
  foreach name [split [string trim [read $handle]] \n] {
    dict set start_cells $name 1
  }
  close $handle
  set new_cells [lmap inst [$block getInsts] {
    expr {[dict exists $start_cells [$inst getName]] ? [continue] : $inst}
  }]
  # 0.1 um, several times the kit's M1 and M2 spacing
  set held [hold_wires $block $free [box_index [cell_boxes $new_cells] [ord::microns_to_dbu 0.1]] near]
  set failed [catch {tee -variable routing [list detailed_route -output_drc $flow_dir/${stage}_drc.rpt -verbose 1 \
    {*}$passes]} message]
  release_wires $block $held
  file mkdir $flow_dir/reports
  set handle [open $flow_dir/reports/${stage}_drc.rpt w]
  foreach line [split $routing \n] {
    if {[regexp {Number of violations|Completing|optimization iteration|Elapsed|Peak memory|Runtime} $line]} {
      puts $handle $line
    }
  }
  close $handle

  if {$failed} {
    if {![string match *DRT-1231* $message]} {
      error "eco route: detailed route stopped: $message"
    }
    set names {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $routing] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
    log_run "route, stopped on pins without access points"
    next_run $stripped_file [lsort -unique $names] "detailed route stopped on pins without access points"
  }
  set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $routing] end]
  if {$violations eq ""} {
    error "eco route: no violation count in the router's output"
  }
  if {$violations > 0} {
    set handle [open $flow_dir/${stage}_drc.rpt]
    set markers [read $handle]
    close $handle
    set names {}
    foreach {line sources} [regexp -all -inline -line {srcs:(.*)$} $markers] {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name] && [dict exists $held $name]} {
          lappend names $name
        }
      }
    }
    # markers among free nets alone get the full passes in the next run
    if {[llength $names] == 0 && $attempt < $last_attempt} {
      log_run "route, $violations router violations among free nets"
      close [open $full_file w]
      close [open $retry_file w]
      error "eco route: $violations router violations among free nets; run [expr {$attempt + 1}] has all passes"
    }
    log_run "route, $violations router violations, [llength [lsort -unique $names]] held nets named"
    next_run $freed_file [lsort -unique $names] "$violations router violations, see $flow_dir/${stage}_drc.rpt"
  }
  log_run [format "route, %d ECO nets, %d new cells, %d held, %d free near the cells, %d freed, router violations 0" \
    [llength [read_names $eco_nets_file]] [llength $new_cells] [dict size $held] [llength $near] [llength $freed]]
  if {$attempt == $last_attempt} {
    error "eco route: clean, but no run is left to check it"
  }
  write_db $routed_db
  close [open $check_file w]
  close [open $retry_file w]
  error "eco route: clean; run [expr {$attempt + 1}] checks it against the held wires"
}

if {![design_is_routed]} {
  error "eco route: unrouted nets"
}

# The database is written before extraction, which drops the router's patches.
write_db $flow_dir/$stage.tmp.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $flow_dir/$stage.spef
read_spef -corner ss $flow_dir/$stage.spef
read_spef -corner ff $flow_dir/$stage.spef

set handle [open $runs_file]
set runs [read $handle]
close $handle
set handle [open $flow_dir/$stage.rpt w]
puts -nonewline $handle $runs
puts $handle "detailed route: [llength [read_names $eco_nets_file]] ECO nets, [llength $freed] held nets freed, [llength [read_names $stripped_file]] stripped"
puts $handle "func mode, extracted: [corner_slacks]"
close $handle
report_stage $stage
check_constraints $report
if {[check_slices $::env(MULT_LANES) $flow_dir/${stage}_slices.rpt]} {
  error "slice registers outside their band, see $flow_dir/${stage}_slices.rpt"
}
file rename -force $flow_dir/$stage.tmp.odb $flow_dir/$stage.odb
