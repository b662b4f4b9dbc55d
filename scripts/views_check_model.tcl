# Port timing of the block, flat or through its Liberty model

# read the flat block, or the model in a wrapper
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
if {$::env(VIEWS_SPEF) ne ""} { read_spef $::env(VIEWS_SPEF) }
read_sdc $::env(VIEWS_SDC)

# write the worst slack through each sampled port, late and early
set table [open $::env(VIEWS_RESULT) w]
puts $table "port\tside\tslack_ps"
foreach name $::env(VIEWS_PORTS) {
  set port [get_ports $name]
  set direction [get_property $port direction]
  foreach side {max min} {
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $ends $port -path_delay $side]
    if {![llength $paths]} { error "views-check: no $side path through $name" }
    puts $table "$name\t$side\t[format %.2f [get_property [lindex $paths 0] slack]]"
  }
}
close $table
puts "views-check: port slack of $::env(VIEWS_TOP) written to $::env(VIEWS_RESULT)"
