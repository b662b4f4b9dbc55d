# Release 1.3 patch synthesis onto the spare masters

foreach word $argv {
  set split [string first = $word]
  set option([string range $word 0 [expr {$split - 1}]]) [string range $word [expr {$split + 1}] end]
}
foreach key {top files tech masters out} {
  if {![info exists option($key)]} {
    puts stderr "eco_patch_synth.tcl: missing $key=..."
    exit 1
  }
}
set out $option(out)
source $option(tech)
set_thread_count 1

# Bar every cell but the spare masters
read_liberty {*}$tech(libs_ss)
set barred {}
foreach cell [get_lib_cells *] {
  if {[get_property $cell name] ni $option(masters)} { lappend barred $cell }
}
set_dont_use $barred
read_lef $tech(lef)
read_lef {*}$tech(cell_lefs)
set_tie_cells -high $tech(tie_high) -low $tech(tie_low)

# Build for the arrivals on release 1.2's nets. The x1 spares drive long
# wires across the register block, so the fan-out is held low.
read_rtl -top $option(top) {*}$option(files)
if {[info exists option(max_fanout)]} { set_max_fanout $option(max_fanout) [current_design] }
if {[info exists option(sdc)]} { read_sdc $option(sdc) }
file mkdir $out
synthesize
write_netlist $out/$option(top).v
report_cell_usage -flat > $out/cell_usage.rpt
puts "eco patch: wrote $out/$option(top).v"

# Count the gates by master
set counts [dict create]
foreach cell [get_cells *] {
  dict incr counts [get_property $cell ref_name]
}
set report [open $out/masters.rpt w]
puts $report "# Patch gates by master, $out/$option(top).v"
dict for {master count} $counts {
  puts $report [format "%-24s %d" $master $count]
}
close $report
dict for {master count} $counts {
  if {$master ni $option(masters)} {
    puts stderr "eco patch: $master is not a spare master"
    exit 1
  }
}
