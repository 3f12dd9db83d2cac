source flow/setup.tcl
read_db $::env(CASE_IN)
set block [ord::get_db_block]
read_sdc constraints/func.sdc

# A database without a tree gets one here first, so that the case needs no flow stage past placement.
if {[llength [[[$block findBTerm clk] getNet] getITerms]] > 64} {
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx8_ASAP7_75t_L -sink_clustering_enable
  repair_clock_nets
}

# the first register behind proto_ready gets eight more buffers on its clock
set net [[$block findBTerm proto_ready] getNet]
while {1} {
  set inst [[$net getFirstOutput] getInst]
  if {[[$inst getMaster] isSequential]} {
    break
  }
  set net [[lindex [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }] 0] getNet]
}
set clock_pin [$inst findITerm CLK]
set net [$clock_pin getNet]
lassign [$inst getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] late_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "case: [$inst getName] clocked through eight more buffers"

write_db $::env(CASE_OUT)
