# Faults for check-spares, on a copy of the placed database.
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# one config flop on clk gone
odb::dbInst_destroy [$block findInst spare_config_flop_clk_0]

# one ring gate moved to the west end of the core
set gate [$block findInst spare_ring_nand2x1_0]
lassign [$gate getLocation] x y
$gate setLocation 10000 $y

# one ingest gate whose output drives a net while its inputs stay tied
set gate [$block findInst spare_ingest_invx1_0]
[$gate findITerm Y] connect [odb::dbNet_create $block case_spare_output]

# one ingest flop out of its chain, and another on ring_clk
[[$block findInst spare_ingest_flop_clk_1] findITerm SI] disconnect
[[$block findInst spare_ingest_flop_clk_2] findITerm CLK] connect [[$block findBTerm ring_clk] getNet]

write_db $::env(CASE_OUT)
