# Scan chain stitching

# Join a flop's scan input to a net, made if it is a new one.
proc scan_link {inst_name net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  set iterm [[$block findInst $inst_name] findITerm SI]
  $iterm disconnect
  $iterm connect $net
}

# Drive a scan input port's net, so that the first flop can join it.
proc scan_input {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port_name}_scan"]
    $bterm connect $net
  }
  return [$net getName]
}

# Move a scan output port from its tie to the last flop's output. An AND
# gate with scan_en sits between them, because the last flop may have no
# reset and the port must read 0 in functional mode.
proc scan_output {port_name net_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  $bterm disconnect
  regexp {\[(\d+)\]} $port_name -> index
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_output_gate] "scan_out_gate_$index"]
  [$gate findITerm A] connect [$block findNet $net_name]
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $gated
  $bterm connect $gated
  if {$old eq "NULL"} { return }

  # remove the tie and its buffers once they drive nothing
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} { return }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}

# Put a lockup latch between two clock domains, clocked with the flop before it.
proc scan_lockup {name master clock_net data_net} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$latch findITerm CLK] connect [$block findNet $clock_net]
  [$latch findITerm D] connect [$block findNet $data_net]
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  return [$out getName]
}
