# Spare cells

if {$spares_count_share == 0} { return }

# Tie each input of a gate so that as many inputs as possible can switch the
# output alone, with the fewest high ties. A NAND2 is then tied high and a NOR2
# low, and an ECO that needs fewer inputs leaves the rest tied. A flop keeps its
# clock pin for the clock net and has its other inputs tied low.
proc spare_tie_levels {master_name} {
  set cell [lindex [get_lib_cells $master_name] 0]
  set inputs {}
  set clocks {}
  set function ""
  foreach pin [get_lib_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} { lappend inputs [get_property $pin name] }
    if {$direction eq "input" && [get_property $pin is_register_clock]} { lappend clocks [get_property $pin name] }
    if {$direction eq "output"} { set function [get_property $pin function] }
  }
  if {[get_property $cell is_sequential]} {
    set levels {}
    foreach name $inputs {
      if {$name in $clocks} {
        dict set levels $name clock
      } elseif {$name eq "D"} {
        dict set levels $name 0
      } else {
        error "spares: $master_name has input $name besides D and its clock"
      }
    }
    return $levels
  }
  if {![regexp {^[A-Za-z0-9_!()*+&|^ ]+$} $function]} { error "spares: $master_name has output function '$function'" }

  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* && + || & && | ||} $function] {$level(&)}]
  set count [llength $inputs]
  set best_score -1
  for {set code 0} {$code < (1 << $count)} {incr code} {
    set highs 0
    for {set bit 0} {$bit < $count} {incr bit} {
      set value [expr {($code >> $bit) & 1}]
      set level([lindex $inputs $bit]) $value
      incr highs $value
    }
    set output [expr $expression]
    set score 0
    foreach name $inputs {
      set level($name) [expr {!$level($name)}]
      if {[expr $expression] != $output} { incr score }
      set level($name) [expr {!$level($name)}]
    }
    if {$score > $best_score || ($score == $best_score && $highs < $best_highs)} {
      set best_score $score
      set best_highs $highs
      set levels {}
      foreach name $inputs { dict set levels $name $level($name) }
    }
  }
  return $levels
}

# List the group sites of a square lattice that lie in the chosen regions,
# with a footprint clear of every obstacle and inside the core.
proc spare_sites {pitch footprint regions obstacles core} {
  lassign $footprint width height
  lassign $core core_x0 core_y0 core_x1 core_y1
  set sites {}
  for {set y [expr {$core_y0 + $pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$core_x0 + $pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
      set found ""
      dict for {name box} $regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set found $name; break }
      }
      if {$found eq ""} { continue }
      set left [expr {$x - $width / 2}]
      set bottom [expr {$y - $height / 2}]
      set right [expr {$x + $width / 2}]
      set top [expr {$y + $height / 2}]
      if {$left < $core_x0 || $bottom < $core_y0 || $right > $core_x1 || $top > $core_y1} { continue }
      set clear 1
      foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} { set clear 0; break }
      }
      if {$clear} { lappend sites [list $x $y $found] }
    }
  }
  return $sites
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# read the mix, one group holding each master as many times as its weight
set spare_kinds {}
set group_cells {}
foreach {master_name weight} $spares_mix {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no master $master_name" }
  set kind [string tolower [regsub {x[0-9p]+f?(_.*)?$} $master_name ""]]
  if {[dict exists $spare_kinds $kind]} { error "spares: two masters of the mix are both $kind" }
  dict set spare_kinds $kind 0
  set levels [spare_tie_levels $master_name]
  for {set copy 0} {$copy < $weight} {incr copy} {
    lappend group_cells [list $kind $master $levels]
  }
}
set group_size [llength $group_cells]
set tie_low [[ord::get_db] findMaster [lindex $tech(tie_low) 0]]
set tie_high [[ord::get_db] findMaster [lindex $tech(tie_high) 0]]
set group_ties [list low $tie_low]
foreach cell $group_cells {
  if {1 in [dict values [lindex $cell 2]]} {
    lappend group_ties high $tie_high
    break
  }
}

# count the spares and groups
set instances_before [llength [$block getInsts]]
set spares_wanted [expr {round($spares_count_share * $instances_before)}]
set group_count [expr {max(1, round(double($spares_wanted) / $group_size))}]

# pack a group into two rows, the ties first
set packed_width 0.0
foreach {level master} $group_ties { set packed_width [expr {$packed_width + [$master getWidth] / double($dbu)}] }
foreach cell $group_cells { set packed_width [expr {$packed_width + [[lindex $cell 1] getWidth] / double($dbu)}] }
set row_length [expr {ceil($packed_width / 2 / $grid_site_width) * $grid_site_width}]
set offsets {}
set offset_x 0.0
set offset_row 0
set footprint_width 0.0
foreach master [concat [dict values $group_ties] [lmap cell $group_cells { lindex $cell 1 }]] {
  set width [expr {[$master getWidth] / double($dbu)}]
  if {$offset_x > 0 && $offset_x + $width > $row_length + 1e-6} {
    set offset_x 0.0
    incr offset_row
  }
  lappend offsets [list $offset_x $offset_row]
  set offset_x [expr {$offset_x + $width}]
  set footprint_width [expr {max($footprint_width, $offset_x)}]
}
set footprint [list $footprint_width [expr {($offset_row + 1) * $grid_row_height}]]

# set the region boxes, as the floorplan draws its report regions
set half [expr {$outline_side / 2}]
set inner [expr {$half - $outline_core_margin}]
set far [expr {$outline_side - $outline_core_margin}]
set strip [expr {$outline_core_margin + $outline_source_strip}]
set hub_top [expr {$inner + $regions_hub_height}]
set register_west [expr {$inner - $regions_register_width}]
set region_boxes [dict create \
  source_strip [list $outline_core_margin $outline_core_margin $strip $far] \
  ownership_block [list $strip $hub_top $register_west $far] \
  hub [list $strip $inner $register_west $hub_top] \
  register_block [list $register_west $inner $inner $far]]
set band_width [expr {($far - $strip) / 8}]
for {set raster 0} {$raster < 8} {incr raster} {
  dict set region_boxes rob_band_$raster [list [expr {$strip + $raster * $band_width}] $outline_core_margin \
    [expr {$strip + ($raster + 1) * $band_width}] $inner]
}
set spare_regions {}
foreach name $spares_regions {
  if {![dict exists $region_boxes $name]} { error "spares: no region $name" }
  dict set spare_regions $name [dict get $region_boxes $name]
}

# collect the obstacles: the core's notch, the macros with their halo, and the placement blockages
set core_box [$block getCoreArea]
set core [list [expr {[$core_box xMin] / double($dbu)}] [expr {[$core_box yMin] / double($dbu)}] \
  [expr {[$core_box xMax] / double($dbu)}] [expr {[$core_box yMax] / double($dbu)}]]
set obstacles [list [list $inner $inner $outline_side $outline_side]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] / double($dbu) - $macros_halo}] [expr {[$box yMin] / double($dbu) - $macros_halo}] \
    [expr {[$box xMax] / double($dbu) + $macros_halo}] [expr {[$box yMax] / double($dbu) + $macros_halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# find the widest lattice that holds every group, then drop the surplus sites evenly
set pitch_low 0.5
set pitch_high $outline_side
for {set step 0} {$step < 24} {incr step} {
  set pitch [expr {($pitch_low + $pitch_high) / 2}]
  if {[llength [spare_sites $pitch $footprint $spare_regions $obstacles $core]] >= $group_count} {
    set pitch_low $pitch
  } else {
    set pitch_high $pitch
  }
}
set lattice [spare_sites $pitch_low $footprint $spare_regions $obstacles $core]
if {[llength $lattice] < $group_count} {
  error "spares: room for [llength $lattice] of $group_count groups"
}
set sites {}
for {set group 0} {$group < $group_count} {incr group} {
  lappend sites [lindex $lattice [expr {$group * [llength $lattice] / $group_count}]]
}

# Hang the flops' clock pins on the clock port's net, so that the tree takes
# them as sinks. A tied clock pin leaves an unclocked register, which
# check_setup reports, and a fix would then need a new branch of the tree.
set clock_port [$block findBTerm $spares_clock]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { error "spares: no net on port $spares_clock" }
set clock_net [$clock_port getNet]

# read the row orientations
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_step [expr {round($grid_site_width * $dbu)}]
set row_step [expr {round($grid_row_height * $dbu)}]

# Create the groups. The flops stay free of dont_touch, since the tree
# builder must reconnect their clock pins, and a dont_touch pin cannot be.
set region_groups {}
set kept {}
set group 0
foreach site $sites {
  lassign $site centre_x centre_y region
  dict incr region_groups $region
  set origin_x [expr {[$core_box xMin] + round(($centre_x - [lindex $footprint 0] / 2) * $dbu - [$core_box xMin]) / $site_step * $site_step}]
  set origin_y [expr {[$core_box yMin] + round(($centre_y - [lindex $footprint 1] / 2) * $dbu - [$core_box yMin]) / $row_step * $row_step}]
  set members {}
  foreach {level master} $group_ties {
    set inst [odb::dbInst_create $block $master spare_tie_${level}_$group]
    set net [odb::dbNet_create $block spare_${level}_$group]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    set tie_net($level) $net
    lappend members $inst
    lappend kept $inst
  }
  foreach cell $group_cells {
    lassign $cell kind master levels
    set inst [odb::dbInst_create $block $master spare_${kind}_[dict get $spare_kinds $kind]]
    dict incr spare_kinds $kind
    dict for {pin level} $levels {
      switch $level {
        clock { [$inst findITerm $pin] connect $clock_net }
        0 { [$inst findITerm $pin] connect $tie_net(low) }
        1 { [$inst findITerm $pin] connect $tie_net(high) }
      }
    }
    if {"clock" ni [dict values $levels]} { lappend kept $inst }
    lappend members $inst
  }
  foreach inst $members offset $offsets {
    lassign $offset offset_x offset_row
    set x [expr {$origin_x + round($offset_x * $dbu)}]
    set y [expr {$origin_y + $offset_row * $row_step}]
    if {[dict exists $row_orients $y]} { $inst setOrient [dict get $row_orients $y] }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr group
}
set_dont_touch [lmap inst $kept { $inst getName }]

# report the spares
set kind_counts [join [lmap {kind count} $spare_kinds { list $kind $count }] ", "]
set spare_count [expr {$group_count * $group_size}]
puts "spares: $spare_count cells ([format %.2f [expr {100.0 * $spare_count / $instances_before}]]% of $instances_before) in $group_count groups at a pitch of [format %.1f $pitch_low] um: $kind_counts"
puts "spares: groups by region: [join [lmap {region count} $region_groups { list $region $count }] ", "]"
