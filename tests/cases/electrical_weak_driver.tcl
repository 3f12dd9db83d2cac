read_db $::env(CASE_IN)
set block [ord::get_db_block]

# The buffer that drives the most gate pins of any signal net becomes the kit's weakest buffer, HB1xp67,
# in place, so that the extraction of its net stays valid and its sinks' slew breaks the 320 ps limit.
set widest ""
set most 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks [expr {[llength [$net getITerms]] - 1}]
  if {$sinks > $most} {
    set most $sinks
    set widest $driver
  }
}
if {$widest eq ""} {
  error "$::env(CASE_IN) has no signal net driven by a buffer"
}
set inst [$widest getInst]
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
puts "case: [$inst getName] ([[$inst getMaster] getName]) drives $most pins, now HB1xp67"
$inst swapMaster $weak
write_db $::env(CASE_OUT)
