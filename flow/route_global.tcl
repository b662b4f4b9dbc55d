# Sagamore-PRX global route

# read the clock tree
set fragments $::env(PNR_FLOORPLAN_DIR)
source $fragments/settings.tcl
set pnr_from_db $::env(PNR_OUT)/cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set_propagated_clock [all_clocks]
set reports $::env(PNR_OUT)/reports
file mkdir $reports

# keep signals on M2 to M7, since M8 and M9 carry the grid
set_routing_layers -signal M2-M7 -clock M4-M7

# Take capacity off the lower layers, where the cells' pins and the rails
# crowd the detailed router, and leave the upper layers nearly whole for the
# crossbar buses that run east over the macros.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, and keep the congestion of the first pass. The estimates on the
# routes follow the extraction rules, which see each wire's neighbours, and
# come nearer to extraction than per-layer values.
global_route -allow_congestion -congestion_report_file $reports/grt_congestion.rpt
estimate_with_extraction_rules $::env(PNR_RCX_RULES)
estimate_parasitics -global_routing

# Repair slew, setup with the stage margin, then hold, on the routes. Later
# rounds mend what hold buffers and rerouted nets take away, since a hold
# buffer on a long net to a macro pin can cost over 100 ps, and the reroute
# of the second round took a raster output round crowded gcells and left it
# 3.8 ps of setup and 536 ps of slew.
set sizing_dont_use [lsearch -all -inline -not $tech(dont_use_synthesis) SDF*]
foreach round {1 2 3} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin

  # Hold buffers come from the delay cells and small LVT buffers only, and
  # keep the stage's setup margin.
  set_dont_use $tech(dont_use_hold)
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $route_setup_margin
  unset_dont_use $tech(dont_use_hold)
  set_dont_use $sizing_dont_use

  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# A hold cell of the last round can sit by the driver of a long net to an
# SRAM, and in run 010 an HB1xp67 drove 33 fF there with 610 ps of slew.
# Mend slew and load on the last routes twice, since each reroute moves a
# few nets again.
foreach pass {1 2} {
  global_route -start_incremental
  repair_design
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
check_placement -verbose
estimate_parasitics -global_routing -spef_file $reports/grt_estimate.spef

# report slack and overflow
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/grt_hold.rpt
report_clock_skew -digits 1 > $reports/grt_skew.rpt
write_stage_summary $reports/grt_summary.rpt
write_endpoint_slack $reports/grt_endpoints.tsv $macros_master
report_design_area

# The kit's LEF has no antenna rules, so this is expected to find nothing.
set antennas [check_antennas -report_file $reports/grt_antennas.rpt]
set summary [open $reports/grt_summary.rpt a]
puts $summary "antenna violations        $antennas"
close $summary

# write the routes crossing the cut between the slices of ROB 3 and ROB 4
set slice_west [expr {$outline_core_margin + $outline_source_strip}]
set slice_width [expr {($outline_side - $outline_core_margin - $slice_west) / 8.0}]
set cut_x [expr {$slice_west + 4 * $slice_width}]
set arm_top [expr {$outline_side / 2.0 - $outline_core_margin}]
write_cut_crossings $reports/grt_cut_rob3_rob4.tsv $cut_x $outline_core_margin $arm_top

# save the routes
write_db $::env(PNR_OUT)/route_global.odb
write_def $::env(PNR_OUT)/route_global.def
