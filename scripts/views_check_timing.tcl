# Read-back of the netlist, parasitics and constraints

# read the views of one mode and corner
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
link_design prx
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# report the worst slack of each side
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded -digits 1 > $::env(VIEWS_REPORT)
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(VIEWS_REPORT)
report_parasitic_annotation >> $::env(VIEWS_REPORT)
set result [open $::env(VIEWS_RESULT) w]
puts $result "setup\t[format %.2f $setup]"
puts $result "hold\t[format %.2f $hold]"
close $result
puts "views-check: $::env(VIEWS_MODE) $::env(VIEWS_CORNER) setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
