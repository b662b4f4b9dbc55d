# Output port drivers at the slow corner

proc input_files {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "output drivers: $name is not set"
  }
  foreach file $::env($name) {
    if {![file readable $file] || [file size $file] == 0} {
      error "output drivers: no input $file ($name)"
    }
  }
  return $::env($name)
}

# read the layout
set start [clock seconds]
foreach lef [input_files CHECKS_LEFS] { read_lef $lef }
read_def [input_files CHECKS_DEF]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "output drivers: layout read, [llength [$block getInsts]] instances, [expr {[clock seconds] - $start}] s"

# read the slow corner, the parasitics and the functional constraints
foreach lib [input_files CHECKS_LIBS] { read_liberty $lib }
read_spef [input_files CHECKS_SPEF]
puts "output drivers: parasitics read, [expr {[clock seconds] - $start}] s"
read_sdc [input_files CHECKS_SDC]
set_propagated_clock [all_clocks]

# list the output ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [list [$bterm getName] $bterm] }
}
set ports [lsort -dictionary -index 0 $ports]
set sta_outputs [llength [all_outputs]]
if {$sta_outputs != [llength $ports]} {
  error "output drivers: the layout has [llength $ports] output ports, timing sees $sta_outputs"
}
puts "output drivers: [llength $ports] output ports"

# Open the table under a temporary name, so that a run which stops early
# leaves no table behind.
set table $::env(CHECKS_TABLE)
set out [open $table.part w]
puts $out [join {port drivers driver pin cell distance_um transition_ps driver_transition_ps load_ff wire_ff} \t]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set done 0
foreach entry $ports {
  lassign $entry name bterm
  set net [$bterm getNet]

  # find the drivers, cell outputs and input ports alike
  set cell_drivers {}
  set port_drivers {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] in {OUTPUT INOUT}} { lappend cell_drivers $iterm }
    }
    foreach other [$net getBTerms] {
      if {[$other getIoType] in {INPUT INOUT}} { lappend port_drivers [$other getName] }
    }
  }
  set drivers [expr {[llength $cell_drivers] + [llength $port_drivers]}]

  # measure from the driver's pin to the port's pin
  set instance -
  set pin -
  set cell -
  set distance -
  set driver_slew -
  if {$drivers == 1 && [llength $cell_drivers] == 1} {
    set iterm [lindex $cell_drivers 0]
    set instance [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    set cell [[[$iterm getInst] getMaster] getName]
    lassign [centre [$iterm getBBox]] driver_x driver_y
    lassign [centre [$bterm getBBox]] port_x port_y
    set distance [format %.2f [expr {(abs($driver_x - $port_x) + abs($driver_y - $port_y)) / $dbu}]]
    set driver_pin [get_pins $instance/$pin]
    set driver_slew [format %.2f [expr {max([get_property $driver_pin slew_max_rise], [get_property $driver_pin slew_max_fall])}]]
  } elseif {$drivers > 0} {
    set instance [join [concat [lmap iterm $cell_drivers { [$iterm getInst] getName }] $port_drivers] ,]
  }

  # Take the worse of the port's rise and fall slews. Its slew_max property
  # is not that maximum on a port.
  set port [get_ports $name]
  set slew [format %.2f [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]]

  # read the load as timing sees it
  set load -
  set wire -
  if {$net ne "NULL"} {
    with_output_to_variable text [list report_net -digits 4 [$net getName]]
    regexp {Total capacitance: *(?:[0-9.]+-)?([0-9.]+)} $text -> load
    regexp {Wire capacitance: *(?:[0-9.]+-)?([0-9.]+)} $text -> wire
  }

  puts $out [join [list $name $drivers $instance $pin $cell $distance $slew $driver_slew $load $wire] \t]
  incr done
  if {$done % 200 == 0} { puts "output drivers: $done of [llength $ports] ports" }
}
puts $out "# ports [llength $ports]"
close $out
file rename -force $table.part $table
puts "output drivers: $done ports written to $table, [expr {[clock seconds] - $start}] s"
