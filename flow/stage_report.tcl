# Stage reports

source [file join [file dirname [file normalize [info script]]] .. tools layout_queries.tcl]

# Write each setup endpoint's slack, as placement does, for the stage margin check.
proc write_endpoint_slack {path macro_master} {
  set endpoints [open $path w]
  puts $endpoints "endpoint\tslack_ps"
  set macros [get_cells -quiet -filter "ref_name == $macro_master" *]
  set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]
  foreach pin [concat [all_registers -data_pins] $macro_inputs [all_outputs]] {
    # The macros' clock pins time as clocks, not as data endpoints.
    if {[regexp {/[rw]clk$} [get_full_name $pin]]} { continue }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e20} { continue }
    puts $endpoints "[get_full_name $pin]\t[format %.1f $slack]"
  }
  close $endpoints
}

# Write the summary figures of a stage.
proc write_stage_summary {path} {
  set summary [open $path w]
  puts $summary "worst setup slack (slow)  [format %.1f [worst_slack -max -corner slow]]"
  puts $summary "total negative slack      [format %.1f [total_negative_slack -max -corner slow]]"
  puts $summary "worst hold slack (fast)   [format %.1f [worst_slack -min -corner fast]]"
  puts $summary "worst hold slack (slow)   [format %.1f [worst_slack -min -corner slow]]"
  puts $summary "instances                 [llength [[ord::get_db_block] getInsts]]"
  puts $summary "design area               [sta::format_area [rsz::design_area] 1]"
  close $summary
}

# Write the clock arrival at every register and macro clock pin, at each corner.
# Registers on paths from or to ports are marked, since sign-off holds them to
# the mean arrival.
proc write_clock_arrivals {path macro_master} {
  set port_registers {}
  set inputs [get_ports {src*_valid src*_data* src*_side* ras*_credit reg_req reg_write reg_addr* reg_wdata*}]
  set outputs [get_ports {src*_ready ras*_valid ras*_data* ras*_side* reg_ack reg_rdata*}]
  foreach name [port_register_names $inputs $outputs] { dict set port_registers $name 1 }
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    lappend sinks [list $pin $name [expr {[dict exists $port_registers $name] ? "port" : "register"}]]
  }
  foreach cell [get_cells -quiet -filter "ref_name == $macro_master" *] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[regexp {/[rw]clk$} [get_full_name $pin]]} { lappend sinks [list $pin [get_full_name $cell] macro] }
    }
  }
  puts "clock arrivals: [llength $sinks] clock pins"
  set table [open $path w]
  puts $table "clock\tcorner\tkind\tpin\tx\ty\tlatency_ps"
  foreach sink $sinks {
    lassign $sink pin name kind
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set x [format %.1f [expr {([$box xMin] + [$box xMax]) / 2000.0}]]
    set y [format %.1f [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    foreach corner {slow fast} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
        puts $table "$clock\t$corner\t$kind\t[get_full_name $pin]\t$x\t$y\t[format %.1f [expr {($early + $late) / 2.0}]]"
      }
    }
  }
  close $table
}

# Write every global route guide that crosses the vertical line x between y0
# and y1, with the net's driver and the extent of its loads.
proc write_cut_crossings {path x y0 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cut [expr {round($x * $dbu)}]
  set table [open $path w]
  puts $table "# cut x $x um, y $y0 to $y1 um"
  puts $table "net\tlayer\ty_low\ty_high\tdriver_x\tload_x_min\tload_x_max\tsignal"
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] >= $cut || [$box xMax] <= $cut} { continue }
      if {[$box yMax] <= $y0 * $dbu || [$box yMin] >= $y1 * $dbu} { continue }
      lappend guides [list [[$guide getLayer] getName] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    if {![llength $guides]} { continue }
    set driver_x ""
    set loads {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {[$iterm isOutputSignal]} { set driver_x $center } else { lappend loads $center }
    }
    foreach bterm [$net getBTerms] {
      set found [$bterm getFirstPinLocation]
      if {[lindex $found 0]} {
        set center [expr {[lindex $found 1] / double($dbu)}]
        if {[$bterm getIoType] eq "INPUT"} { set driver_x $center } else { lappend loads $center }
      }
    }
    if {$driver_x eq "" || ![llength $loads]} { continue }
    set low [tcl::mathfunc::min {*}$loads]
    set high [tcl::mathfunc::max {*}$loads]
    foreach guide $guides {
      lassign $guide layer bottom top
      puts $table "[$net getName]\t$layer\t[format %.3f $bottom]\t[format %.3f $top]\t[format %.2f $driver_x]\t[format %.2f $low]\t[format %.2f $high]\t[$net getSigType]"
    }
  }
  close $table
}
