source flow/corners.tcl
source flow/reports.tcl
source flow/scan_order.tcl
source flow/port_registers.tcl

set stage $::env(ECO_TO)
set report $flow_dir/${stage}_checks.rpt
file delete $report
set start [clock seconds]

read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
source $kit/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc $report

# the start database as routed
set start_masters [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# objects of the start netlist, by name and by structure

proc plain {name} {
  return [string map {\\ {}} $name]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set register [plain [$inst getName]]
    regexp {^(.*)\$_[A-Z0-9_]+$} $register -> register
    dict lappend registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "eco: no single register $name in the start netlist"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [plain [$inst getName]]/$pin is not connected"
  }
  return $net
}

proc qn {name} {
  return [pin_net [register $name] QN]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# an input port's signal where logic reads it, behind its input and hold buffers
proc port_signal {port} {
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set loads [input_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [pin_net [[lindex $loads 0] getInst] Y]
  }
}

# an output port's signal where logic drives it, ahead of its output buffers
proc port_source {port} {
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

# cells of the change

set prefix eco_min_score
set added {}

proc add_cell {name master connections} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::added $inst
  return $inst
}

# a gate on new nets, named after its output
proc gate {name master args} {
  set net [odb::dbNet_create $::block $::prefix.$name]
  add_cell $::prefix.${name}_gate ${master}_ASAP7_75t_$::vt [list {*}$args Y $net]
  return $net
}

# A new register takes the name that synthesis of the new RTL gives it, so that equivalence
# matches it. It sits on the clock leaf and scan enable of the register it is placed beside.
set new_flops [dict create]
proc flop {name kind beside} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $::block [$::db findMaster SDFHx1_ASAP7_75t_$::vt] "$escaped\$_${kind}_"]
  [$inst findITerm CLK] connect [pin_net $beside CLK]
  [$inst findITerm SE] connect [pin_net $beside SE]
  regexp {^(.*)(\\\[\d+\\\])$} $escaped -> base index
  [$inst findITerm QN] connect [odb::dbNet_create $::block ${base}_n$index]
  lappend ::added $inst
  dict set ::new_flops $name $inst
  return [pin_net $inst QN]
}

proc connect_d {name net} {
  [[dict get $::new_flops $name] findITerm D] connect $net
}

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

set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# new registers, eight bits each, beside the register that they extend
set groups {
  ring_node.min_score         SDFFE_PP0P ring_node.threshold\[7\]
  ring_node.commit_min_score  SDFFE_PP0P ring_node.commit_threshold\[7\]
  config_sync.config_hold     DFFE_PP    config_sync.config_hold\[21\]
  config_sync.cfg_min_score   DFFE_PP    config_sync.cfg_threshold\[7\]
  inst_ingest.frame_min_score DFFE_PP    inst_ingest.frame_threshold\[7\]
}
foreach {name kind beside} $groups {
  set first [expr {$name eq "config_sync.config_hold" ? 22 : 0}]
  for {set i 0} {$i < 8} {incr i} {
    dict set bits $name $i [flop $name\[[expr {$first + $i}]\] $kind [register $beside]]
  }
}
proc bit {name i} {
  return [dict get $::bits $name $i]
}

# ring word decode: opcode 1 or 2, node 1, index 5 or 0
for {set i 0} {$i < 48} {incr i} {
  set data($i) [port_signal ring_in_data\[$i\]]
}
set valid [port_signal ring_in_valid]
set upper [gate upper_set OR5x1 A $data(47) B $data(46) C $data(43) D $data(42) E $data(41)]
set index_upper [gate index_upper_set OR5x1 A $data(39) B $data(38) C $data(37) D $data(36) E $data(35)]
set clear [gate fields_clear NOR2x1 A $upper B $index_upper]
set node_word [gate node_word AND3x1 A $valid B $data(40) C $clear]
set not_45 [gate opcode_bit1_low INVx1 A $data(45)]
set not_44 [gate opcode_bit0_low INVx1 A $data(44)]
set not_33 [gate index_bit1_low INVx1 A $data(33)]
set index_5 [gate index_5 AND3x1 A $data(34) B $not_33 C $data(32)]
set index_0 [gate index_0 NOR3x1 A $data(34) B $data(33) C $data(32)]
set write_5 [gate write_5 AND4x1 A $node_word B $not_45 C $data(44) D $index_5]
set read_5 [gate read_5 AND4x1 A $node_word B $data(45) C $not_44 D $index_5]
set commit_write [gate commit_write AND5x1 A $node_word B $not_45 C $data(44) D $index_0 E $data(0)]

# staged MIN_SCORE and its committed copy, cleared by the ring reset
set ring_reset_n [qn ring_rst]
set ring_reset [gate ring_reset INVx1 A $ring_reset_n]
set stage_load [gate stage_load OR2x2 A $write_5 B $ring_reset]
set stage_keep [gate stage_keep NOR2x1 A $write_5 B $ring_reset]
set commit_load [gate commit_load OR2x2 A $commit_write B $ring_reset]
set commit_keep [gate commit_keep NOR2x1 A $commit_write B $ring_reset]
for {set i 0} {$i < 8} {incr i} {
  set written [gate stage_data_n$i NAND2x1 A $data($i) B $ring_reset_n]
  connect_d ring_node.min_score\[$i\] [gate stage_next$i AOI22x1 A1 $stage_load A2 $written \
    B1 $stage_keep B2 [bit ring_node.min_score $i]]
  set copied [gate commit_data_n$i OR2x2 A [bit ring_node.min_score $i] B $ring_reset]
  connect_d ring_node.commit_min_score\[$i\] [gate commit_next$i AOI22x1 A1 $commit_load A2 $copied \
    B1 $commit_keep B2 [bit ring_node.commit_min_score $i]]
}

# held set, loaded with the rest of it when a transfer starts
set idle [gate transfer_idle XNOR2x1 A [qn config_sync.config_req] B [qn config_sync.config_ack_sync_stage.sync_q\[1\]]]
set wanted [gate transfer_wanted NAND3x1 A [qn config_sync.resend] B [qn config_sync.queued] C [qn ring_node.commit]]
set hold_load [gate hold_load AND3x1 A [qn ring_xing_rst] B $idle C $wanted]
set hold_keep [gate hold_keep INVx1 A $hold_load]
for {set i 0} {$i < 8} {incr i} {
  connect_d config_sync.config_hold\[[expr {22 + $i}]\] [gate hold_next$i AOI22x1 A1 $hold_load \
    A2 [bit ring_node.commit_min_score $i] B1 $hold_keep B2 [bit config_sync.config_hold $i]]
}

# read reply: index 5 read 0 before, so its value is ORed into the reply register's next state
set read_5_n [gate read_5_n INVx1 A $read_5]
for {set i 0} {$i < 8} {incr i} {
  set reply [register ring_node.ring_out_data\[$i\]]
  set before [pin_net $reply D]
  [$reply findITerm D] disconnect
  set value [gate read_value$i NOR2x1 A $read_5_n B [bit ring_node.min_score $i]]
  [$reply findITerm D] connect [gate reply_next$i OR2x2 A $before B $value]
}

# core end: taken with the rest of the set on the synchronized request
set request_new [gate request_new XOR2x1 A [qn config_sync.config_req_sync_stage.sync_q\[1\]] B [qn config_sync.config_ack]]
set take [gate take AND2x2 A [qn config_sync.core_xing_rst_q] B $request_new]
set take_n [gate take_n NAND2x1 A [qn config_sync.core_xing_rst_q] B $request_new]
for {set i 0} {$i < 8} {incr i} {
  connect_d config_sync.cfg_min_score\[$i\] [gate cfg_next$i AOI22x1 A1 $take A2 [bit config_sync.config_hold $i] \
    B1 $take_n B2 [bit config_sync.cfg_min_score $i]]
}

# frame copy on the first beat of the list
set first_beat [gate first_beat AND3x1 A [port_signal inst_valid] B [port_source inst_ready] \
  C [qn inst_ingest.list_open]]
set first_beat_n [gate first_beat_n INVx1 A $first_beat]
for {set i 0} {$i < 8} {incr i} {
  connect_d inst_ingest.frame_min_score\[$i\] [gate frame_next$i AOI22x1 A1 $first_beat \
    A2 [bit config_sync.cfg_min_score $i] B1 $first_beat_n B2 [bit inst_ingest.frame_min_score $i]]
}

# score test into the box memory's present bit: the carry of score + ~min + 1
set box [$block findInst inst_ingest.box_memory.macro]
if {$box eq "NULL"} {
  error "eco: no box memory macro"
}
proc box_pin {box bit} {
  return [$box findITerm wdata_in\[$bit\]]
}
set carry [gate score_carry1 OR2x2 A [[box_pin $box 48] getNet] B [bit inst_ingest.frame_min_score 0]]
for {set i 1} {$i < 8} {incr i} {
  set carry [gate score_carry[expr {$i + 1}] MAJx2 A [[box_pin $box [expr {48 + $i}]] getNet] \
    B [bit inst_ingest.frame_min_score $i] C $carry]
}
set present_pin [box_pin $box 56]
set present [[box_pin $box 56] getNet]
$present_pin disconnect
$present_pin connect [gate present AND2x2 A $present B $carry]

# Scan: each group joins the chain right behind the register beside it, in bit order. The hop
# that left that register, with any buffers on it, then leaves the group's last flop.
proc scan_hop {net} {
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[is_buffer $inst]} {
      set loads [scan_loads [pin_net $inst Y]]
      if {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"
          && [llength [input_loads [pin_net $inst Y]]] == 1} {
        return $iterm
      }
    }
  }
  error "eco: [$net getName] leads to no single scan input"
}

foreach {name kind beside} $groups {
  set anchor [register $beside]
  if {[string first sync_q [plain [$anchor getName]]] >= 0} {
    error "eco: $beside is a synchronizer stage"
  }
  set previous [pin_net $anchor QN]
  set hop [scan_hop $previous]
  foreach i {0 1 2 3 4 5 6 7} {
    set inst [dict get $new_flops $name\[[expr {($name eq "config_sync.config_hold" ? 22 : 0) + $i}]\]]
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }
  $hop disconnect
  $hop connect $previous
}

# chains as stitched now, for the scan shift check
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "eco: [[$iterm getInst] getName] has no clock port"
}

set chains {}
set total 0
for {set index 0} {$index < 16} {incr index} {
  set flops [chain_flops $index]
  set clocks [lsort -unique [lmap flop $flops {clock_port [$flop findITerm CLK]}]]
  if {[llength $clocks] != 1} {
    error "eco: chain $index runs on clocks $clocks"
  }
  set gated 0
  foreach flop $flops {
    incr gated [behind_gate [$flop findITerm CLK]]
  }
  lappend chains [list $index [lindex $clocks 0] [llength $flops] $gated $flops]
  incr total [llength $flops]
}
if {$total != [llength [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]} {
  error "eco: the chains hold $total flops, not every scan flop"
}
set handle [open $flow_dir/${stage}_chains.rpt w]
puts $handle "chains: [llength $chains], flops: $total, every stage inverts (QN to SI), after the ECO"
foreach chain $chains {
  lassign $chain index clock length gated flops
  puts $handle "chain $index clock $clock in scan_in\[$index\] out scan_out\[$index\] length $length gated $gated"
  foreach flop $flops {
    puts $handle "  [plain [$flop getName]]"
  }
}
close $handle

# Placement: each new cell starts at the mean of the cells that it connects to, and only the new
# cells are legalized, into free sites, with every start cell locked.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set placed [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $start_masters [$other getName]] || [dict exists $placed [$other getName]]} {
        lassign [$other getLocation] ox oy
        set x [expr {$x + $ox}]
        set y [expr {$y + $oy}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $added]} {
  error "eco: [expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# start cells that moved or changed
set moved 0
set resized 0
dict for {name master} $start_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: start cell $name was removed"
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
if {$moved} {
  error "eco: $moved start cells moved"
}

# nets whose pins changed lose their wires, and the new and changed nets are routed globally
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name]} {
    continue
  }
  if {[dict get $start_pins $name] ne [net_pins $net]} {
    incr touched
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set new_nets [expr {[llength [$block getNets]] - [dict size $start_pins]}]

tee -variable routing [list global_route -end_incremental -congestion_report_file $flow_dir/${stage}_congestion.rpt \
  -verbose]
if {[overflow $routing] > 0} {
  error "eco: global route overflow [overflow $routing]"
}

set flops 0
foreach inst $added {
  incr flops [string match SDFH* [[$inst getMaster] getName]]
}
set handle [open $flow_dir/$stage.rpt w]
puts $handle [format "cells added %d (%d scan flops, %d gates), start cells moved %d, resized %d" \
  [llength $added] $flops [expr {[llength $added] - $flops}] $moved $resized]
puts $handle [format "nets new %d, start nets with changed pins %d; runtime %d s" $new_nets $touched \
  [expr {[clock seconds] - $start}]]
close $handle
estimate_parasitics -global_routing
report_stage $stage
check_constraints $report

# the start cells, which later repair may not move, resize or remove
set handle [open $flow_dir/${stage}_start_cells.txt w]
puts $handle [join [lsort [dict keys $start_masters]] \n]
close $handle
write_db $flow_dir/$stage.odb
