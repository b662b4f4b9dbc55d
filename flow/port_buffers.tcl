# Port buffers

# Give each constant output its own tie cell, so that its buffer is placed at
# the pin. A tie shared by seven outputs pulled their buffers together, far
# from the pins, and the wire to the port broke the slew limit.
proc split_constant_output {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set driver [port_driver $net]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
  set input NULL
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
  set tie_net [$input getNet]
  set tie [port_driver $tie_net]
  if {$tie eq "NULL" || ![regexp {^TIE} [[$tie getMaster] getName]]} { return 0 }
  if {[llength [$tie_net getITerms]] <= 2} { return 0 }

  set name [string map {[ _ ] {}} [$bterm getName]]
  set new_tie [odb::dbInst_create $block [$tie getMaster] "port_tie_$name"]
  set new_net [odb::dbNet_create $block "port_tie_net_$name"]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { [$new_tie findITerm [[$iterm getMTerm] getName]] connect $new_net }
  }
  $input disconnect
  $input connect $new_net
  return 1
}

# Find the cell that drives a net, or NULL
proc port_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Tell whether a port's net meets a single buffer or inverter
proc port_is_buffered {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return 0 }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Buffer every signal port that meets logic, and split shared ties
set block [ord::get_db_block]
set port_buffers 0
set kept_cells 0
set resized_cells 0
set split_ties 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  set port [$bterm getName]
  if {$port in {gclk rclk}} { continue }
  if {[llength [$net getITerms]] == 0} { continue }

  if {[$bterm getIoType] eq "OUTPUT"} {
    incr split_ties [split_constant_output $bterm]
  }
  # Keep a port's own buffer or inverter from the repairs too. Timing repair
  # merged the inverters at src*_ready into the gates before them. Kept, a
  # cell can no longer be sized by repair, so a buffer that drives an output
  # takes the port buffer's cell: the BUFx2 that synthesis put behind each
  # constant output's tie reached 339 ps of slew on the 10 fF port load.
  if {[port_is_buffered $net]} {
    set kept [[lindex [$net getITerms] 0] getInst]
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^BUF} [[$kept getMaster] getName]]
        && [[$kept getMaster] getName] ne $place_port_buffer} {
      $kept swapMaster [[ord::get_db] findMaster $place_port_buffer]
      incr resized_cells
    }
    if {[$bterm getIoType] eq "OUTPUT" && [dict exists $place_output_driver_sizes [[$kept getMaster] getName]]} {
      $kept swapMaster [[ord::get_db] findMaster [dict get $place_output_driver_sizes [[$kept getMaster] getName]]]
      incr resized_cells
    }
    set_dont_touch [$kept getName]
    incr kept_cells
    continue
  }

  set name [string map {[ _ ] {}} $port]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $place_port_buffer -net [$net getName] \
      -buffer_name port_buffer_$name -net_name port_net_$name]
  } else {
    set buffer [insert_buffer -buffer_cell $place_port_buffer -load_pins [get_ports $port] \
      -buffer_name port_buffer_$name -net_name port_net_$name]
  }
  # keep it from the repairs, which take out buffers that they did not place
  set_dont_touch $buffer
  incr port_buffers
}
puts "port buffers: $port_buffers inserted, $kept_cells kept ($resized_cells output drivers resized), $split_ties constant outputs given their own tie"
