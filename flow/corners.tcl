source flow/kit.tcl
source flow/checks.tcl

set design $::env(DESIGN)
set_thread_count $::env(NUM_THREADS)

# liberty at ff beside the kit file's ss set; the macros have one typical view for both
set fast_libs {}
foreach flavour $vt_list {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend fast_libs {*}[glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_FF_nldm_*]
  }
}
set fast_cell_libs [exec python3 scripts/liberty_views.py $flow_dir/lib {*}$fast_libs]

# ss for setup, ff for hold
define_corners ss ff
suppress_message STA 1212
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $fast_cell_libs $macro_libs] {
  read_liberty -corner ff $lib
}
