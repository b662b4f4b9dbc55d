# Sagamore-PRX synthesis

# Read the words of the command line (key=value)
foreach word $argv {
  set split [string first = $word]
  set option([string range $word 0 [expr {$split - 1}]]) [string range $word [expr {$split + 1}] end]
}
foreach key {top files tech sdc out threads} {
  if {![info exists option($key)]} {
    puts stderr "synth.tcl: missing $key=..."
    exit 1
  }
}
set out $option(out)
source $option(tech)
puts "synth: top $option(top), [llength $option(files)] files, output in $out"

set_thread_count $option(threads)

# Read the slow corner in LVT and SLVT, then the macro's typical view
read_liberty {*}$tech(libs_ss)
read_liberty $tech(macro_lib_typical)
set_dont_use $tech(dont_use_synthesis)
read_lef $tech(lef)
read_lef {*}$tech(cell_lefs)
read_lef $tech(macro_lef)
set_tie_cells -high $tech(tie_high) -low $tech(tie_low)

# Read the sources
set parameters {}
if {[info exists option(map_period)] && $option(map_period) ne ""} {
  lappend parameters -parameter MAP_PERIOD=$option(map_period)
  puts "synth: MAP_PERIOD = $option(map_period)"
}
set includes {}
if {[info exists option(include)]} {
  foreach folder $option(include) {
    lappend includes -include $folder
  }
}
read_rtl -top $option(top) {*}$parameters {*}$includes {*}$option(files)

# Keep every register of the source under its own name, so that the sign-off
# check against the RTL can pair them, and store each in its own polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates on the wrapper's cell. Synthesis ties their test pin low,
# so scan insertion must connect it to scan_en.
set_clock_gating -cells $tech(clock_gate)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $option(sdc)

# The port budgets count from the registers' mean clock arrival, so the
# tree's delay cancels at the ports. By default synthesis adds it to the
# launch alone, which put the reset-to-ready paths 97 to 111 ps short. A
# given latency makes it count the tree only behind the clock gates.
if {[info exists option(clock_latency)] && $option(clock_latency) ne ""} {
  set_clock_latency $option(clock_latency) [get_clocks gclk]
  puts "synth: gclk latency $option(clock_latency) ps, the tree counted only behind clock gates"
}

# Build and write
file mkdir $out
file delete -force $out/stages $out/hints
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$option(top).synth.v
puts "synth: wrote $out/$option(top).synth.v"

# Write the reports
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_checks -path_count 20 > $out/checks.rpt
report_self_check > $out/self_check.rpt
write_register_record -flat $out/registers.tsv

# Count instances, flops, area and the SLVT share
set instances 0
set flops 0
set clock_gates 0
set macros 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr instances
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  } elseif {[string match ICG* $master]} {
    incr clock_gates
  } elseif {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  }
}
set share [expr {double($slvt) / $instances}]
set report [open $out/cells.rpt w]
puts $report "# Cell count of $out/$option(top).synth.v"
puts $report [format "%-24s %s" top $option(top)]
if {[info exists option(map_period)] && $option(map_period) ne ""} {
  puts $report [format "%-24s %s" map_period $option(map_period)]
} else {
  puts $report [format "%-24s %s" map_period "RTL default"]
}
puts $report [format "%-24s %d" instances $instances]
puts $report [format "%-24s %d" flops $flops]
puts $report [format "%-24s %d" clock_gates $clock_gates]
puts $report [format "%-24s %d" macros $macros]
puts $report [format "%-24s %.1f" area_um2 $area]
puts $report [format "%-24s %.1f" cell_area_um2 [expr {$area - $macro_area}]]
puts $report [format "%-24s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-24s %d" slvt_instances $slvt]
puts $report [format "%-24s %.3f" slvt_share $share]
puts $report [format "%-24s %.3f" slvt_max_share $tech(slvt_max_share)]
puts $report [format "%-24s %.1f" worst_slack_ps [worst_slack -max]]
close $report
puts "synth: $instances instances, $flops flops, $clock_gates clock gates, [format %.1f $area] um2, SLVT share [format %.3f $share]"
if {$share > $tech(slvt_max_share)} {
  puts stderr "synth: SLVT share [format %.3f $share] is over the cap of $tech(slvt_max_share)"
  exit 1
}
