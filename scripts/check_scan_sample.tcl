source flow/kit.tcl

set source $::env(SAMPLE_IN)
set out $::env(SAMPLE_OUT)
set plan $::env(SAMPLE_CHAINS)
set all_lefs [concat $tech_lef [glob $kit/lef/asap7sc7p5t_28_*_1x_220121a.lef] $macro_lefs]

if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  foreach lef $all_lefs {
    read_lef $lef
  }
  read_verilog $source
  link_design $::env(SAMPLE_TOP)
}
set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name direction} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $direction
  }
  return $bterm
}

proc clock_port {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
  }
  error "no clock port found"
}

# plain flops become scan flops of the same drive and flavour
set scan_en [[port_net $block scan_en INPUT] getNet]
set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach pin {D CLK QN} net $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  dict lappend domains [clock_port [$inst findITerm CLK]] [list $x $y [string map {\\ {}} $name] $inst]
}

# each clock's flops in columns across the die, cut into its share of chains
set lines {}
set chain 0
foreach {clock count} $plan {
  set members [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $clock]]] {lindex $flop 3}]
  set size [expr {([llength $members] + $count - 1) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set flops [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {[regexp {\.sync_q\[0\]} [string map {\\ {}} [[lindex $flops end] getName]]]} {
      set flops [concat [lrange $flops end end] [lrange $flops 0 end-1]]
    }
    set net [[port_net $block "scan_in\[$chain\]" INPUT] getNet]
    foreach inst $flops {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # the port's buffer, or else the port itself, moves to the chain's last flop
    set bterm [port_net $block "scan_out\[$chain\]" OUTPUT]
    set old [$bterm getNet]
    set driver NULL
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && [llength [$old getBTerms]] == 1} {
      [$driver findITerm A] connect $net
    } else {
      $bterm connect $net
      if {![llength [$old getBTerms]] && [llength [$old getITerms]] <= 1} {
        if {$driver ne "NULL"} {
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
      }
    }
    lappend lines "chain $chain clock $clock in scan_in\[$chain\] out scan_out\[$chain\] length [llength $flops]"
    foreach inst $flops {
      lappend lines "  [string map {\\ {}} [$inst getName]]"
    }
    incr chain
  }
}

# the chain report in the flow's form
set handle [open ${out}_chains.rpt w]
puts $handle "chains: $chain, flops: [llength [concat {*}[dict values $domains]]]"
puts $handle [join $lines \n]
close $handle

write_db $out.odb
write_verilog $out.v
puts "sample: $chain chains written to ${out}_chains.rpt"
