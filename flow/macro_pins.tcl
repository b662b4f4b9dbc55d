# Wire stubs at the macro pins

# The macros' M4 pins are 24 nm squares on the macro edge, far below the
# least M4 area, and 24 nm from the ends of the macros' supply bars. The
# router meets the least area with a patch that runs into the macro, onto
# the bars. Give each connected pin a stub that runs from the middle of the
# pin out into the channel, long enough for the least area, so that the
# router joins the stub outside the macro and needs no patch.
proc add_macro_pin_stubs {master length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m4 [[$block getTech] findLayer M4]
  set half_width [expr {[$m4 getWidth] / 2}]
  set length [expr {round($length * $dbu)}]
  set encoder [odb::dbWireEncoder]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} { continue }
    # A mirrored macro has its pins on the east edge.
    set outward [expr {[$inst getOrient] in {MY R180} ? 1 : -1}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} { continue }
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set edge [expr {$outward > 0 ? [$box xMax] : [$box xMin]}]
      # The path's ends are extended by half the width.
      set inner [expr {$middle + $outward * $half_width}]
      set outer [expr {$edge + $outward * ($length - $half_width)}]
      set wire [odb::dbWire_create $net]
      $encoder begin $wire
      $encoder newPath $m4 ROUTED
      $encoder addPoint $outer $y
      $encoder addPoint $inner $y
      $encoder end
      incr count
    }
  }
  puts "macro pin stubs: $count on M4"
}

# An M5 track runs 8 nm inside the pin edge of some macros, and a V4 via on
# it lands 7 nm past the inner end of the pin. Block V4 along each pin edge
# inside the macro, so that the vias onto the stubs stand in the channel.
proc add_macro_via_keepouts {master depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set v4 [[$block getTech] findLayer V4]
  set depth [expr {round($depth * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} { continue }
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
      set x0 [expr {[$box xMax] - $depth}]
      set x1 [$box xMax]
    } else {
      set x0 [$box xMin]
      set x1 [expr {[$box xMin] + $depth}]
    }
    odb::dbObstruction_create $block $v4 $x0 [$box yMin] $x1 [$box yMax]
    incr count
  }
  puts "macro via keep-outs: $count on V4"
}

# Take the V4 keep-outs out again, since they serve the router only.
proc remove_macro_via_keepouts {} {
  set block [ord::get_db_block]
  set count 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "V4"} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  puts "macro via keep-outs: removed $count"
}
