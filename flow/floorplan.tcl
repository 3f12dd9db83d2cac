source flow/setup.tcl

set report $flow_dir/2_floorplan_checks.rpt
file delete $report

read_verilog $flow_dir/1_synth.v
link_design $design
read_constraints constraints/func.sdc $report
check_constraints $report

# synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline: cells and macros fill 54% of the core on the routed database, and the die is 2:1.
# Scan flops, taps, the clock tree and repair buffers add to the synthesized cell area: 18% in
# the routed run of runs/route_second.rst (6,634 um2 synthesized, 7,832 um2 at global route),
# so the core is sized for that.
set utilization 0.54
set growth 1.18
set margin 2.16
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set height [expr {(6 * $margin + sqrt(36 * $margin ** 2 - 8 * (4 * $margin ** 2 - $core_area))) / 4}]
set height [expr {ceil($height / 0.54) * 0.54}]
set width [expr {2 * $height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $kit/openRoad/make_tracks.tcl

set handle [open $flow_dir/2_floorplan_area.rpt w]
puts $handle [format "die %.2f x %.2f um, core %.2f x %.2f um" $width $height \
  [expr {$width - 2 * $margin}] [expr {$height - 2 * $margin}]]
puts $handle [format "synthesized cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts $handle [format "utilization now %.1f%%, with %.0f%% growth %.1f%%" \
  [expr {100 * ($cell_area + $macro_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}] \
  [expr {100 * ($growth - 1)}] \
  [expr {100 * ($cell_area * $growth + $macro_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]]
close $handle

# scan flops, after the outline so that it stays as sized from synthesis
source flow/scan_swap.tcl

source flow/pins.tcl
source flow/macros.tcl
source flow/taps.tcl
source flow/power_grid.tcl

check_macros $report
check_supplies $report
write_db $flow_dir/2_floorplan.tmp.odb
file rename -force $flow_dir/2_floorplan.tmp.odb $flow_dir/2_floorplan.odb
