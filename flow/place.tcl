# Sagamore-PRX placement

# read the floorplan
set fragments $::env(PNR_FLOORPLAN_DIR)
source $fragments/settings.tcl
set pnr_from_db $::env(PNR_OUT)/floorplan.odb
source [file join [file dirname [info script]] read_design.tcl]
set reports $::env(PNR_OUT)/reports
file mkdir $reports

# stitch the scan chains of the first placement
source $::env(PNR_OUT)/scan/stitch.tcl

# buffer the ports
source $::env(PNR_FLOW)/port_buffers.tcl
global_connect

# keep signals on M2 to M7, since M8 and M9 carry the grid
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold the listed clock gates beside their enable's pin, in the row at the
# pin's height, while the placer places the rest around them
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set held_gates {}
foreach {gate port} $place_gates_at_pins {
  set inst [$block findInst $gate]
  set bterm [$block findBTerm $port]
  if {$inst eq "NULL" || $bterm eq "NULL"} { error "place: no gate $gate or port $port" }
  set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  set row_height [expr {round($grid_row_height * $units)}]
  set row [expr {round(double($pin_y - [$core yMin]) / $row_height)}]
  $inst setLocation [expr {[$core xMin] + round($place_gate_pin_distance * $units)}] [expr {[$core yMin] + $row * $row_height}]
  $inst setPlacementStatus FIRM
  lappend held_gates $inst
}

# place for timing
global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach inst $held_gates { $inst setPlacementStatus PLACED }

# add the spare cells among the placed logic
source [file join [file dirname [info script]] spares.tcl]

# repair at the slow corner, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

# report slack at each corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/place_hold.rpt
set summary [open $reports/place_summary.rpt w]
puts $summary "worst setup slack (slow)  [format %.1f [worst_slack -max -corner slow]]"
puts $summary "total negative slack      [format %.1f [total_negative_slack -max -corner slow]]"
puts $summary "worst hold slack (fast)   [format %.1f [worst_slack -min -corner fast]]"
puts $summary "worst hold slack (slow)   [format %.1f [worst_slack -min -corner slow]]"
puts $summary "instances                 [llength [[ord::get_db_block] getInsts]]"
puts $summary "design area               [sta::format_area [rsz::design_area] 1]"
report_design_area

# write each setup endpoint's slack for the stage margin check
set endpoints [open $reports/place_endpoints.tsv w]
puts $endpoints "endpoint\tslack_ps"
set macros [get_cells -quiet -filter "ref_name == $macros_master" *]
set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]
foreach pin [concat [all_registers -data_pins] $macro_inputs [all_outputs]] {
  # The macros' clock pins time as clocks, not as data endpoints.
  if {[regexp {/[rw]clk$} [get_full_name $pin]]} { continue }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e20} { continue }
  puts $endpoints "[get_full_name $pin]\t[format %.1f $slack]"
}
close $endpoints

# save the placement
write_db $::env(PNR_OUT)/place.odb
write_def $::env(PNR_OUT)/place.def

# foretell routing congestion on a copy
set routable [check_routability -allow_congestion -report_file $reports/congestion.rpt]
puts $summary "routable                  $routable"
close $summary
