source flow/kit.tcl
source flow/checks.tcl

set design $::env(DESIGN)
set_thread_count $::env(NUM_THREADS)
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
set report $views_dir/${design}_$view.rpt
file delete $report

# One corner a session, because with both loaded the fast model takes the slow clock-to-output.
if {$view eq "ff"} {
  set fast_libs {}
  foreach flavour $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend fast_libs {*}[glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_FF_nldm_*]
    }
  }
  set libs [exec python3 scripts/liberty_views.py $flow_dir/lib {*}$fast_libs]
} else {
  set libs $cell_libs
}
suppress_message STA 1212
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $flow_dir/6_final.odb
read_spef $flow_dir/6_final.spef
set ::clock_tree_built 1

if {$view in {ss ff}} {
  # write_timing_model counts the clock port's driving cell into every arc, so the model's
  # constraints leave set_driving_cell out
  set handle [open constraints/func.sdc]
  set text [read $handle]
  close $handle
  regsub -all -line {^set_driving_cell .*$} $text {} text
  set model_sdc $views_dir/${design}_model.sdc
  set handle [open $model_sdc w]
  puts -nonewline $handle $text
  close $handle
  read_constraints $model_sdc $report

  # the model's arcs start at the clock ports, without a source latency
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
} elseif {$view eq "abstract"} {
  read_constraints constraints/func.sdc $report
  write_sdc -no_timestamp $views_dir/${design}_func.sdc
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
} elseif {$view eq "shift"} {
  read_constraints constraints/shift.sdc $report
  write_sdc -no_timestamp $views_dir/${design}_shift.sdc
} else {
  error "views: unknown view $view"
}
