# First global placement for scan stitching

# read the floorplan
set fragments $::env(PNR_FLOORPLAN_DIR)
source $fragments/settings.tcl
set pnr_from_db $::env(PNR_OUT)/floorplan.odb
source [file join [file dirname [info script]] read_design.tcl]

# place for locations only
global_placement -density $place_density -random_seed $place_seed

# Trace a clock pin back through buffers and clock gates to its port.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "none" }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" || $pin eq "A"} { set next [$iterm getNet] }
    }
    if {$next eq ""} { return "none" }
    set net $next
  }
  return "none"
}

# write each scan flop's place, clock root and nets
set block [ord::get_db_block]
set table [open $::env(PNR_OUT)/scan/flops.tsv w]
puts $table "name\tmaster\tx\ty\tclock\tsync_first\tqn_net\tclock_net"
set roots {}
foreach inst [$block getInsts] {
  if {![string match "${scan_flop_to}x*" [[$inst getMaster] getName]]} { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $roots $key]} { dict set roots $key [clock_root $clock_net] }
  set root [dict get $roots $key]

  # A flop with a flop of the other clock within three gates of its data input may be a
  # synchronizer's first stage, so no chain ends on it.
  set sync_first 0
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3 && !$sync_first && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach data_net $frontier {
      if {$data_net eq "NULL"} { continue }
      foreach iterm [$data_net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set source [$iterm getInst]
        set source_clock [$source findITerm CLK]
        if {$source_clock ne "NULL" && [$source_clock getNet] ne "NULL"} {
          set source_key [[$source_clock getNet] getName]
          if {![dict exists $roots $source_key]} { dict set roots $source_key [clock_root [$source_clock getNet]] }
          if {[dict get $roots $source_key] ne $root} { set sync_first 1 }
          continue
        }
        foreach input [$source getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next_frontier [$input getNet] }
        }
      }
    }
    set frontier $next_frontier
  }
  puts $table "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t$root\t$sync_first\t[[[$inst findITerm QN] getNet] getName]\t$key"
}
close $table

# save the first placement
write_db $::env(PNR_OUT)/place_global.odb
