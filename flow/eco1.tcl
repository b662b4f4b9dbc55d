# Sagamore-PRX release ECO

# read the release layout
set fragments $::env(PNR_FLOORPLAN_DIR)
source $fragments/settings.tcl
source $::env(ECO_SETTINGS)
set pnr_from_db $::env(ECO_START)
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] macro_pins.tcl]
source [file join [file dirname [file normalize [info script]]] .. tools eco_repair.tcl]
set_propagated_clock [all_clocks]
set reports $::env(ECO_OUT)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# The layout constraints give the SRAM clock pins 10 ps more hold
# uncertainty than the registers, as the margin of the earlier stages. The
# ECO asks its margin of every endpoint, the SRAM inputs included, so those
# pins take the clock's own uncertainty here.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $macros_master" *] \
  -filter "name == wclk || name == rclk"]
set_clock_uncertainty -hold $eco_clock_hold_uncertainty $macro_clock_pins

# time the release with its extracted parasitics
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set summary [open $reports/eco1_summary.rpt w]
proc hold_endpoints_under {margin} {
  llength [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin]
}
puts $summary "start:  setup (slow) [format %.1f [worst_slack -max -corner slow]] ps,\
  hold (fast) [format %.1f [worst_slack -min -corner fast]] ps,\
  [hold_endpoints_under $eco_hold_margin] endpoints under $eco_hold_margin ps of hold,\
  [hold_endpoints_under [expr {$eco_hold_margin + $eco_hold_beyond}]] under the repair's aim"

# remember the cells as they stand
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set start_instances [dict size $start_masters]

# open the rows and the routes for changes
remove_fillers
global_route -start_incremental

# Output drivers
# The inverter after each output register was kept from repair, so 1,224
# outputs leave through an INVx1. Each weak driver takes the size that the
# settings give it, in place. A port buffer at every pin was tried first,
# and the rows between the SRAM columns and the south edge had no room for
# them: legalization moved 1,297 cells over 12 rows, one 64.7 um from its pin.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

set outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend outputs $bterm }
}
set output_sized 0
foreach bterm $outputs {
  set driver [net_driver [$bterm getNet]]
  if {$driver eq "NULL"} { error "eco: output [$bterm getName] has no driver" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $eco_output_sizes $master]} {
    # the driver stays kept from repair once it has its size
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster [dict get $eco_output_sizes $master]]
    $inst setDoNotTouch $kept
    incr output_sized
  } elseif {$master ni $eco_output_drivers} {
    error "eco: output [$bterm getName] is driven by $master, which the settings do not name"
  }
}
puts $summary "output drivers resized $output_sized"

# A driver far from its pin gives a slow edge through the wire, and the
# timing model lumps the wire between an input pin and its port buffer into
# one pin capacitance, without its resistance. A port buffer further than
# the settings' distance from its pin moves to the pin, at inputs and
# outputs alike; at an output its driver then drives the wire. An output
# whose far driver is not a buffer gets a port buffer at the pin, where a
# few fit; behind a far port buffer a second one would add its own delay to
# the far wire's. The constant outputs keep their tie buffers, but the
# release routed four of them round the SRAM columns (ras1_side[24] through
# 237 um of wire for 35 um), since their pins lie under the columns, where
# the core has no rows. A buffer by the column routed no shorter, so those
# nets are routed again behind a stronger buffer.
proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core [$block getCoreArea]
set far [expr {round($eco_port_distance * [$block getDbUnitsPerMicron])}]

# the flow's port buffers are the port buffer's cell, kept from repair
proc is_port_buffer {inst} {
  expr {[[$inst getMaster] getName] eq $::place_port_buffer && [$inst isDoNotTouch]}
}

proc far_from {bterm inst} {
  lassign [centre $bterm] pin_x pin_y
  lassign [centre $inst] x y
  expr {abs($pin_x - $x) + abs($pin_y - $y) > $::far}
}

# Put a cell inside the core by a pin, and let legalization find the site
proc place_at_pin {inst bterm} {
  lassign [centre $bterm] pin_x pin_y
  set master [$inst getMaster]
  set x [expr {min(max($pin_x - [$master getWidth] / 2, [$::core xMin]), [$::core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y - [$master getHeight] / 2, [$::core yMin]), [$::core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set moved {}
set moved_names {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { continue }
  set inst [[lindex $iterms 0] getInst]
  if {![is_port_buffer $inst] || ![far_from $bterm $inst]} { continue }
  place_at_pin $inst $bterm
  lappend moved $inst
  lappend moved_names [$inst getName]
}
set input_moved [llength $moved]

set output_buffers 0
set detours {}
foreach bterm $outputs {
  set port [get_ports [$bterm getName]]
  set driver [net_driver [$bterm getNet]]
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {[sta::pin_sim_logic_value $driver_pin] in {0 1}} {
    if {[get_property $port slew_max] > $eco_output_transition} {
      lappend detours [$bterm getNet]
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] eq $place_port_buffer} {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $eco_detour_buffer]
        $inst setDoNotTouch $kept
      }
    }
    continue
  }
  set inst [$driver getInst]
  if {![far_from $bterm $inst]} { continue }
  if {[is_port_buffer $inst]} {
    # the buffer's driver now drives the wire, and takes the size that the
    # settings give it
    set buffer_input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set buffer_input [$iterm getNet] }
    }
    set far_driver [[net_driver $buffer_input] getInst]
    set far_master [[$far_driver getMaster] getName]
    if {![dict exists $eco_far_driver_sizes $far_master]} {
      error "eco: the port buffer of [$bterm getName] is driven by $far_master, which the settings do not name"
    }
    set kept [$far_driver isDoNotTouch]
    $far_driver setDoNotTouch 0
    $far_driver swapMaster [[ord::get_db] findMaster [dict get $eco_far_driver_sizes $far_master]]
    $far_driver setDoNotTouch $kept
    place_at_pin $inst $bterm
    lappend moved $inst
    lappend moved_names [$inst getName]
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [insert_buffer -buffer_cell $place_port_buffer -load_pins $port \
    -buffer_name eco_port_buffer_$name -net_name eco_port_net_$name]
  set_dont_touch $buffer
  place_at_pin [$block findInst [get_full_name $buffer]] $bterm
  incr output_buffers
}
puts $summary "port buffers moved to the pin: [llength $moved], $input_moved of them at inputs;\
  output port buffers added $output_buffers, constant outputs routed again [llength $detours]"

# Hold cells that pad a shift-mode path where it shares gates with a func
# path delay the func path too. Each named one moves to the input pin of
# the gate where its hold path joins the other, on the hold path's side.
set reconnected {}
foreach {name pin_name} $eco_hold_moves {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no hold cell $name to move" }
  set master [[$inst getMaster] getName]
  if {![regexp {^HB} $master]} { error "eco: $name is a $master, not a hold cell" }
  set in_net NULL
  set out_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set in_net [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
  }
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
    error "eco: hold cell $name does not stand between two internal nets"
  }
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} { error "eco: no pin $pin_name to move $name to" }
  # its loads take its input net, and the cell goes
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  lappend reconnected $in_net
  set buffer [insert_buffer -buffer_cell $master -load_pins $pin -buffer_name eco_hold_$name -net_name eco_hold_net_$name]
  set new [$block findInst [get_full_name $buffer]]
  set gate [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  $new setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
  $new setPlacementStatus PLACED
}
puts $summary "hold cells moved [expr {[llength $eco_hold_moves] / 2}]"

# Hold
# Hold buffers come from the delay cells and small LVT buffers only, as in
# the flow, and keep the setup margin that sign-off is held to. Only the
# endpoints under the margin are mended.
set sizing_dont_use [lsearch -all -inline -not $tech(dont_use_synthesis) SDF*]
set_dont_use $tech(dont_use_hold)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_hold_in_place $eco_hold_margin $eco_setup_margin $eco_hold_beyond
unset_dont_use $tech(dont_use_hold)
set_dont_use $sizing_dont_use

# Mend slew and load after hold repair, since a hold cell can sit at the
# driver of a long net to an SRAM input (an HB1xp67 drove 33 fF there with
# 621 ps of slew, run 043).
repair_design
puts $summary "placed:  setup (slow) [format %.1f [worst_slack -max -corner slow]] ps,\
  hold (fast) [format %.1f [worst_slack -min -corner fast]] ps, before legalization and routing"

# Legalize only the new and resized cells. Every cell of the release stays
# where it is, so that only the nets of the changed cells are routed again.
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    lappend added $inst
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {$name in $moved_names} {
    continue
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts $summary "cells added [llength $added], resized [llength $resized], of $start_instances release instances with fill"

# Take the wires off every net of a changed cell. The macro pins on those
# nets get their stubs again, and the keep-outs by the macro pins stand while
# the router works.
set rerouted [dict create]
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
foreach net [concat $detours $reconnected] {
  dict set rerouted [$net getName] 1
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $summary "nets rerouted [dict size $rerouted]"
add_macro_pin_stubs $macros_master $route_pin_stub_length
add_macro_via_keepouts $macros_master $route_pin_via_keepout

# route the changed nets
global_route -end_incremental
filler_placement $route_fill_cells
global_connect
detailed_route -top_routing_layer M7 \
  -via_in_pin_bottom_layer $route_via_in_pin_layer -via_in_pin_top_layer $route_via_in_pin_layer \
  -output_drc $reports/eco1_drc.rpt -verbose 1
set report [open $reports/eco1_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts $summary "router violations $violations"
remove_macro_via_keepouts

# fill what is left, as the release's final stage does
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
puts $summary "instances [llength [$block getInsts]]"
close $summary

# write the ECO layout beside the release
write_db $::env(ECO_OUT)/prx.final.odb
write_def $::env(ECO_OUT)/prx.final.def
write_verilog $::env(ECO_OUT)/prx.final.v
