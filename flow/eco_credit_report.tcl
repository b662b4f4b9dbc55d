# Release 1.3 timing of a layout, the new paths apart

# read a layout with its extracted parasitics, or estimate them from placement
set fragments $::env(PNR_FLOORPLAN_DIR)
source $fragments/settings.tcl
source $::env(ECO_SETTINGS)
set pnr_from_db $::env(ECO_REPORT_ODB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]
set_propagated_clock [all_clocks]
set macros [get_cells -filter "ref_name == $macros_master" *]
set_clock_uncertainty -hold $eco_clock_hold_uncertainty [get_pins -of_objects $macros -filter "name == wclk || name == rclk"]
if {$::env(ECO_REPORT_SPEF) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef -corner slow $::env(ECO_REPORT_SPEF)
  read_spef -corner fast $::env(ECO_REPORT_SPEF)
}
set block [ord::get_db_block]

# Worst slack and the endpoints under the hold margin
set report [open $::env(ECO_REPORT) w]
puts $report "layout $::env(ECO_REPORT_ODB)"
puts $report "parasitics $::env(ECO_REPORT_SPEF)"
puts $report "setup slack (slow)              [format %.1f [worst_slack -max -corner slow]] ps"
puts $report "hold slack (fast)               [format %.1f [worst_slack -min -corner fast]] ps"
set under [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $eco_hold_margin]
puts $report "endpoints under $eco_hold_margin ps of hold    [llength $under]"

# Slack through each changed net that carries a signal
set nets {}
set listing [open $::env(ECO_REPORT_NETS)]
foreach line [split [read $listing] \n] {
  if {$line ne ""} { lappend nets [lindex [split $line \t] 0] }
}
close $listing
puts $report ""
puts $report [format "%-24s %8s %8s %8s %9s  %s" net setup_ps hold_ps slew_ps length_um layers]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $report [format "%-24s %s" $name "not in this layout"]
    continue
  }
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} { continue }
      set layer [[$shape getTechLayer] getName]
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set length [expr {(max([$shape getDX], [$shape getDY]) - $width) / 1000.0}]
      if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
  }
  set total 0.0
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    set total [expr {$total + [dict get $lengths $layer]}]
    lappend layers "$layer [format %.1f [dict get $lengths $layer]]"
  }
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq "" || [string match spare_* $name]} {
    puts $report [format "%-24s %8s %8s %8s %9.1f  %s" $name - - - $total [join $layers ", "]]
    continue
  }
  set setup [lindex [find_timing_paths -path_delay max -corner slow -through $sta_net -sort_by_slack] 0]
  set hold [lindex [find_timing_paths -path_delay min -corner fast -through $sta_net -sort_by_slack] 0]
  set worst_slew 0.0
  foreach pin [get_pins -of_objects $sta_net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} { set worst_slew $slew }
  }
  puts $report [format "%-24s %8s %8s %8.1f %9.1f  %s" $name \
    [expr {$setup eq "" ? "-" : [format %.1f [get_property $setup slack]]}] \
    [expr {$hold eq "" ? "-" : [format %.1f [get_property $hold slack]]}] $worst_slew $total [join $layers ", "]]
}

# Slew and capacitance limits
puts $report ""
puts $report "slew violations (slow)          [sta::max_slew_violation_count]"
puts $report "capacitance violations (slow)   [sta::max_capacitance_violation_count]"
close $report

# The worst paths through the patch
set patch [get_nets -quiet eco_credit_*]
if {$patch eq ""} { set patch [get_nets [lsearch -all -inline -not $nets spare_*]] }
report_checks -path_delay max -corner slow -through $patch -group_path_count 12 -fields {capacitance slew fanout} \
  -digits 1 > $::env(ECO_REPORT).setup
report_checks -path_delay min -corner fast -through $patch -group_path_count 12 -digits 1 > $::env(ECO_REPORT).hold
