# Sagamore-PRX routed ECO

# read the routed design
set fragments $::env(PNR_FLOORPLAN_DIR)
source $fragments/settings.tcl
set pnr_from_db $::env(PNR_OUT)/route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]
set_propagated_clock [all_clocks]
set reports $::env(PNR_OUT)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

source [file join [file dirname [file normalize [info script]]] .. tools eco_repair.tcl]

# The SRAM clock pins may take the clocks' own hold uncertainty here, so that
# the ECO asks its hold margin of the SRAM inputs as of the registers.
if {$eco_macro_clock_hold_uncertainty > 0} {
  set_clock_uncertainty -hold $eco_macro_clock_hold_uncertainty \
    [get_pins -of_objects [get_cells -filter "ref_name == $macros_master" *] -filter "name == wclk || name == rclk"]
}

# time the extracted routes
set extraction [list -ext_model_file $::env(PNR_RCX_RULES)]
extract_parasitics -for_timing {*}$extraction
set summary [open $reports/eco_summary.rpt w]
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min]
puts $summary "before: worst setup slack (slow) [format %.1f $setup_before], worst hold slack [format %.1f $hold_before]"

# Repair only where the routed design misses. The fill comes out to give
# the new cells room, the changed nets are routed again around the standing
# wires, with the keep-outs at the macro pins still in the database, and the
# rows are filled again.
if {$setup_before < 0 || $hold_before < $eco_hold_margin} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  set sizing_dont_use [lsearch -all -inline -not $tech(dont_use_synthesis) SDF*]
  set_dont_use $tech(dont_use_hold)
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  if {$eco_hold_margin > 0} {
    repair_hold_in_place $eco_hold_margin $eco_setup_margin $eco_hold_beyond
  } else {
    repair_timing -hold -hold_margin 0
  }
  unset_dont_use $tech(dont_use_hold)
  set_dont_use $sizing_dont_use

  # Mend slew and load after the last hold repair, since a hold cell can
  # sit at the driver of a long net.
  if {$eco_repair_design} {
    repair_design
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -top_routing_layer M7 \
    -via_in_pin_bottom_layer $route_via_in_pin_layer -via_in_pin_top_layer $route_via_in_pin_layer \
    -output_drc $reports/eco_drc.rpt -verbose 1
  filler_placement $route_fill_cells
  global_connect
  extract_parasitics -for_timing {*}$extraction
  puts $summary "after:  worst setup slack (slow) [format %.1f [worst_slack -max -corner slow]],\
    worst hold slack [format %.1f [worst_slack -min]]"
} else {
  puts $summary "no repair: setup and hold are met"
}
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/eco_hold.rpt

# save the repaired routes
write_db $::env(PNR_OUT)/route_eco.odb
