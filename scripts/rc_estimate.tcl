# Global-route estimate of a routed layout

# read the layout as the flow's stages do
set fragments $::env(PNR_FLOORPLAN_DIR)
source $fragments/settings.tcl
set pnr_from_db $::env(RC_LAYOUT)
source [file join $::env(PNR_FLOW) read_design.tcl]
source [file join $::env(PNR_FLOW) .. tools layout_queries.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# write the global routes that the layout keeps, the ECO's reroutes included
write_global_route_segments $::env(RC_OUT)/global_routes.txt

# estimate from them as the global route stage does
estimate_with_extraction_rules $::env(PNR_RCX_RULES)
estimate_parasitics -global_routing -spef_file $::env(RC_OUT)/estimate.spef
puts "rc_estimate: global routes and their estimate written to $::env(RC_OUT)"
