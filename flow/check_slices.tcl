read_db $::env(SLICE_DB)
source flow/slice_bands.tcl

set report [file rootname $::env(SLICE_DB)]_slices.rpt
set outside [check_slices $::env(MULT_LANES) $report]
puts "[file tail $::env(SLICE_DB)]: $outside slice registers outside their band, see $report"
if {$outside} {
  exit 1
}
