read_db $::env(CASE_IN)
set block [ord::get_db_block]

# 80 hold buffers in series between the scan_en pin and its tree, placed where the tree starts. They
# take about 4.4 to 6.5 ns at SS, so the case fails the 5.5 ns budget whatever the tree behind them.
set port_net [[$block findBTerm scan_en] getNet]
set tree_net [odb::dbNet_create $block scan_en_slow_tree]
set first [[lindex [$port_net getITerms] 0] getInst]
lassign [$first getLocation] x y
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}

set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set previous $port_net
for {set index 0} {$index < 80} {incr index} {
  set inst [odb::dbInst_create $block $master scan_en_slow_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $previous
  set previous [expr {$index == 79 ? $tree_net : [odb::dbNet_create $block scan_en_slow_$index]}]
  [$inst findITerm Y] connect $previous
}

write_db $::env(CASE_OUT)
