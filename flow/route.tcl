# Sagamore-PRX detailed route

# read the global routes
set fragments $::env(PNR_FLOORPLAN_DIR)
source $fragments/settings.tcl
set pnr_from_db $::env(PNR_OUT)/route_global.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]
set_propagated_clock [all_clocks]
set reports $::env(PNR_OUT)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Fill the rows before routing, with the decap cells first to keep the
# instance count down. Their M1 shapes are then known to the router.
filler_placement $route_fill_cells
global_connect

# give the macro pins their stubs
source [file join [file dirname [info script]] macro_pins.tcl]
add_macro_pin_stubs $macros_master $route_pin_stub_length
add_macro_via_keepouts $macros_master $route_pin_via_keepout

# route
detailed_route -top_routing_layer M7 \
  -via_in_pin_bottom_layer $route_via_in_pin_layer -via_in_pin_top_layer $route_via_in_pin_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

# count what the router left
set report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set summary [open $reports/route_summary.rpt w]
puts $summary "router violations         $violations"
close $summary

# save the routes
write_db $::env(PNR_OUT)/route.odb
write_def $::env(PNR_OUT)/route.def
