read_db $::env(CASE_IN)
set block [ord::get_db_block]

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  error "no SI pin on [$net getName]"
}

# the tenth flop of chain 0 takes scan_in[0] directly, so nine flops drop out of the chain
set scan_in [[$block findBTerm {scan_in[0]}] getNet]
set flop [next_flop $scan_in]
for {set step 1} {$step < 10} {incr step} {
  set flop [next_flop [[$flop findITerm QN] getNet]]
}
[$flop findITerm SI] connect $scan_in

write_verilog $::env(CASE_OUT)
