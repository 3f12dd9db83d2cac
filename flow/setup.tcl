source flow/kit.tcl
source flow/checks.tcl

set design $::env(DESIGN)
set_thread_count $::env(NUM_THREADS)

# views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# the kit's liberty gives a few timing groups on output pins, which are harmless
suppress_message STA 1212
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
