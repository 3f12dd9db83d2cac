# Every DFFHQNx* becomes the SDFHx* of the same drive under the same name, so that the slice
# script and equivalence still find it. Both have only QN. SI stays open until the chains are
# stitched after global placement.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive}_$suffix for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}

# The RTL ties scan_out low behind its port buffers: cut the tie so that each chain's last
# flop can drive the buffer.
set untied 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan: [$bterm getName] has no port buffer"
  }
  set input [[$driver getInst] findITerm A]
  set tie_net [$input getNet]
  set tie [[$tie_net getFirstOutput] getInst]
  if {![string match TIELO* [[$tie getMaster] getName]]} {
    error "scan: [$bterm getName] is not tied low"
  }
  $input disconnect
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  incr untied
}

set handle [open $flow_dir/2_floorplan_scan.rpt w]
puts $handle "scan flops swapped: $swapped"
puts $handle "scan_out ties cut: $untied"
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts $handle "plain flops left: $plain"
close $handle
if {$plain} {
  error "scan: $plain plain flops left"
}
