# Release 1.3 routing of the changed nets alone

# read the connected layout without timing
set_thread_count $::env(PNR_THREADS)
foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set changed [dict create]
set listing [open $::env(ECO_CHANGED)]
foreach line [split [read $listing] \n] {
  if {$line ne ""} { dict set changed [lindex [split $line \t] 0] 1 }
}
close $listing

# Hold every other net as special wiring
# The router moves a neighbour's wire to make way, on any layer, and keeps
# special wiring as it stands. This session is scratch: only the changed
# nets' wiring is taken from it.
set held 0
set boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, $boxes shapes"

# Route the changed nets on M2 to M5
# Each VIA12 is kept inside its M1 pin, so that the M1 mask stays as it is.
set_routing_layers -signal M2-M5
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -no_timing \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -output_drc $::env(ECO_OUT)/route_drc.rpt
write_def $::env(ECO_OUT)/route_scratch.def
