# Sagamore-PRX final layout

# read the routed design
set fragments $::env(PNR_FLOORPLAN_DIR)
source $fragments/settings.tcl
set pnr_from_db $::env(PNR_OUT)/route_eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] macro_pins.tcl]
set_propagated_clock [all_clocks]
set reports $::env(PNR_OUT)/reports
file mkdir $reports

remove_macro_via_keepouts

# Fill what the ECO left open with the plain fillers, which draw only the M1
# rails. Decap cells carry M1 shapes that could break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches.
write_db $::env(PNR_OUT)/prx.final.odb
write_def $::env(PNR_OUT)/prx.final.def
write_verilog $::env(PNR_OUT)/prx.final.v

# time the extracted layout
extract_parasitics -for_timing -ext_model_file $::env(PNR_RCX_RULES)
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $reports/final_hold.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt
write_stage_summary $reports/final_summary.rpt
write_endpoint_slack $reports/final_endpoints.tsv $macros_master
write_clock_arrivals $reports/final_clock_arrivals.tsv $macros_master
report_design_area
