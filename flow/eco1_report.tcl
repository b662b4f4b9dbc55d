# Sagamore-PRX release ECO timing

# read a layout and its extracted parasitics
set fragments $::env(PNR_FLOORPLAN_DIR)
source $fragments/settings.tcl
source $::env(ECO_SETTINGS)
set pnr_from_db $::env(ECO_REPORT_ODB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]
set_propagated_clock [all_clocks]
set macros [get_cells -filter "ref_name == $macros_master" *]
set_clock_uncertainty -hold $eco_clock_hold_uncertainty [get_pins -of_objects $macros -filter "name == wclk || name == rclk"]
read_spef -corner slow $::env(ECO_REPORT_SPEF)
read_spef -corner fast $::env(ECO_REPORT_SPEF)

# worst slack, and the endpoints under the hold margin
set report [open $::env(ECO_REPORT) w]
puts $report "layout $::env(ECO_REPORT_ODB)"
puts $report "setup slack (slow)              [format %.1f [worst_slack -max -corner slow]] ps"
puts $report "hold slack (fast)               [format %.1f [worst_slack -min -corner fast]] ps"
set under [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $eco_hold_margin]
puts $report "endpoints under $eco_hold_margin ps of hold    [llength $under]"
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != wclk && name != rclk"]
set macro_path [find_timing_paths -path_delay min -corner fast -to $macro_inputs -group_path_count 1]
puts $report "hold slack at SRAM inputs (fast) [format %.1f [get_property $macro_path slack]] ps"

# the slowest output edge
set worst_slew 0
set worst_port ""
foreach port [get_ports -filter "direction == output"] {
  set slew [get_property $port slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_port [get_full_name $port]
  }
}
puts $report "worst output transition (slow)  [format %.1f $worst_slew] ps at $worst_port"
close $report

# the worst paths
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $::env(ECO_REPORT).setup
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(ECO_REPORT).hold
