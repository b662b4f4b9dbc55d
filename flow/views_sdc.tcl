# Stand-alone constraints of one mode

set model_libs [lassign $argv mode_sdc arrivals_path out_path option]
if {$out_path eq "" || $option ni {"" -model} || ($option eq "-model") != ([llength $model_libs] > 0)} {
  puts stderr "usage: tclsh flow/views_sdc.tcl MODE.sdc ARRIVALS.tsv OUT.sdc ?-model LIBERTY ...?"
  exit 2
}

# read the clock arrivals at the registers
set table [open $arrivals_path]
gets $table header
if {$header ne "clock\tcorner\tkind\tpin\tx\ty\tlatency_ps"} {
  puts stderr "views_sdc: $arrivals_path is no clock arrival table"
  exit 1
}
set arrivals {}
while {[gets $table line] >= 0} {
  lassign [split $line \t] clock corner kind pin x y latency
  if {$kind ni {register port}} { continue }
  dict lappend arrivals $clock $corner $pin $latency
}
close $table

# Pick the register nearest the mean at every corner, as the port budgets count from it.
proc nearest_to_mean {clock} {
  global arrivals
  if {![dict exists $arrivals $clock]} { error "views_sdc: no register arrivals of $clock" }
  set sums {}
  set counts {}
  set pins {}
  foreach {corner pin latency} [dict get $arrivals $clock] {
    dict incr counts $corner
    if {![dict exists $sums $corner]} { dict set sums $corner 0.0 }
    dict set sums $corner [expr {[dict get $sums $corner] + $latency}]
    dict set pins $pin $corner $latency
  }
  set means [dict map {corner sum} $sums { expr {$sum / [dict get $counts $corner]} }]
  set best ""
  dict for {pin corners} $pins {
    if {[dict size $corners] != [dict size $means]} { continue }
    set off 0.0
    dict for {corner latency} $corners { set off [expr {max($off, abs($latency - [dict get $means $corner]))}] }
    if {$best eq "" || $off < [lindex $best 0] || ($off == [lindex $best 0] && $pin < [lindex $best 1])} {
      set best [list $off $pin]
    }
  }
  if {$best eq ""} { error "views_sdc: no register of $clock has an arrival at every corner" }
  return [list [lindex $best 1] [lindex $best 0] $means]
}

# Quote one argument as the command was given it.
proc quote {word} {
  if {[regexp {^\[.*\]$} $word] || [regexp {^[-\w.*?/:]+$} $word]} { return $word }
  return "{$word}"
}

# Give an object query back as text, so that the command line keeps it.
proc query {name args} {
  return "\[[join [concat $name [lmap word $args { quote $word }]]]\]"
}
foreach name {get_ports get_pins get_cells get_clocks get_lib_cells get_nets all_inputs all_outputs all_clocks all_registers} {
  interp alias {} $name {} query $name
}

# Find the comment above a command in its source file.
set sources {}
set used {}
proc comment_above {file line} {
  global sources used
  if {![dict exists $sources $file]} {
    set stream [open $file]
    dict set sources $file [split [read $stream] \n]
    close $stream
  }
  set lines [dict get $sources $file]
  set index [expr {$line - 2}]
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {$text eq "" || [string match #* $text]} { break }
    if {[dict exists $used $file,$index]} { return {} }
    incr index -1
  }
  set comment {}
  while {$index >= 0 && [string match #* [string trim [lindex $lines $index]]]} {
    if {[dict exists $used $file,$index]} { break }
    dict set used $file,$index 1
    set comment [linsert $comment 0 [string trim [lindex $lines $index]]]
    incr index -1
  }
  return $comment
}

set output {}
proc emit {command words} {
  global output used
  set frame [info frame -2]
  set comment {}
  if {[dict exists $frame file] && [dict exists $frame line]} {
    set comment [comment_above [dict get $frame file] [dict get $frame line]]
    dict set used [dict get $frame file],[expr {[dict get $frame line] - 1}] 1
  }
  if {[llength $comment]} { lappend output "" {*}$comment }
  lappend output [join [concat $command [lmap word $words { quote $word }]]]
}

# Write each SDC command out with its values filled in, in place of running it.
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
    set_case_analysis set_load set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_fanout set_input_transition
    set_propagated_clock} {
  proc $command {args} "emit $command \$args"
}

# Drive only the data inputs in the model's constraints, with the cell of the
# first library that holds it, as the timer takes it. The clock ports stay
# undriven, so that no driver can enter the clock tree arcs.
proc set_driving_cell {args} {
  if {![llength $::model_libs]} {
    emit set_driving_cell $args
    return
  }
  if {[lindex $args end] ne {[all_inputs]}} { error "views_sdc: cannot keep the clock ports out of set_driving_cell $args" }
  set cell [lindex $args [expr {[lsearch -exact $args -lib_cell] + 1}]]
  set library ""
  foreach path $::model_libs {
    set stream [open $path]
    if {[string match *.gz $path]} { zlib push gunzip $stream }
    set text [read $stream]
    close $stream
    if {[regexp "cell\\s*\\(\\s*\"?$cell\[\")\\s\]" $text] && [regexp {library\s*\(\s*"?([^)"\s]+)} $text -> library]} { break }
  }
  if {$library eq ""} { error "views_sdc: no library of [join $::model_libs {, }] holds $cell" }
  emit set_driving_cell [list -library $library {*}[lrange $args 0 end-1] {[all_inputs -no_clocks]}]
}

# Take the mean clock arrival from the layout's arrival table in place of
# sign-off's helper, so that the file reads without the sign-off installation.
proc at_mean_arrival {clock} {
  global output
  lassign [nearest_to_mean $clock] pin off means
  set figures [join [lmap {corner mean} $means { format "%s %.1f ps" $corner $mean }] ", "]
  lappend output "" "# Port budgets on $clock count from its mean arrival at the registers ($figures)." \
    "# The reference register is within [format %.1f $off] ps of it at each corner."
  return [list -clock $clock -reference_pin "\[get_pins {[regsub -all {[][]} $pin {\\&}]}\]"]
}
rename source tcl_source
proc source {path} {
  if {[string match /opt/signoff/* $path]} { return }
  uplevel 1 [list tcl_source $path]
}

# run the mode's constraints
regexp {[^_]+$} [file rootname [file tail $mode_sdc]] name
source $mode_sdc
lappend output "" "# The block is delivered routed, so its clocks are propagated." "set_propagated_clock \[all_clocks\]"

set stream [open $out_path w]
puts $stream "# Generated by flow/views_sdc.tcl from $mode_sdc and $arrivals_path; do not edit."
puts $stream "# Sagamore-PRX stand-alone constraints, mode $name[expr {[llength $model_libs] ? ", for the timing model" : ""}]"
puts $stream [join $output \n]
close $stream
puts "views_sdc: wrote $out_path"
