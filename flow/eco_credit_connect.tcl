# Release 1.3 patch on the spare cells

# read the release 1.2 layout
set fragments $::env(PNR_FLOORPLAN_DIR)
source $fragments/settings.tcl
set pnr_from_db $::env(ECO_START)
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]
set block [ord::get_db_block]
set out $::env(ECO_OUT)
set start_instances [llength [$block getInsts]]

# Free the spares from their tie cells and connect the patch
# A net that loses a pin is routed again. One that only gains a pin keeps
# its wire, which the router extends to the new pin.
set rerouted [dict create]
set extended [dict create]
set created 0
set connections [open $::env(ECO_CONNECTIONS)]
foreach line [split [read $connections] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  lassign [split $line \t] inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "eco: no pin $pin_name on $inst_name" }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} { error "eco: $inst_name/$pin_name is already on $net_name" }
    dict set rerouted [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr created
  }
  $net setDoNotTouch 0
  $iterm connect $net
  if {[$net getWire] eq "NULL"} {
    dict set rerouted $net_name 1
  } else {
    dict set extended $net_name 1
  }
  $inst setDoNotTouch $kept
}
close $connections

# Remove the wires of the nets that lost a pin
# None may have wire on a layer that the ECO keeps, since removing it would
# change that layer's mask.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set kept_layers $::env(ECO_KEPT_LAYERS)
foreach name [dict keys $rerouted] {
  dict unset extended $name
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} { continue }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
      set layers [list [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer in $kept_layers} { error "eco: net $name to route again has wire on $layer, which the ECO keeps" }
    }
  }
  odb::dbWire_destroy $wire
}
set listing [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $rerouted]] { puts $listing "$name\treroute" }
foreach name [lsort [dict keys $extended]] { puts $listing "$name\textend" }
close $listing
puts "eco: $created new nets, [dict size $rerouted] nets to route again, [dict size $extended] nets to extend"

if {[llength [$block getInsts]] != $start_instances} { error "eco: the instance count changed" }
write_db $out/connect.odb
write_def $out/connect.def
write_verilog $out/connect.v
