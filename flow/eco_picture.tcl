# Layout picture with the changed nets highlighted

# read the routed design
source $::env(PNR_TECH_TCL)
read_lef $tech(lef)
foreach lef $tech(cell_lefs) { read_lef $lef }
read_lef $tech(macro_lef)
read_def $::env(PNR_PICTURE_DEF)

# Keep the wires of the listed nets alone, and highlight them
# The picture is drawn from a scratch session, so the other wires are taken
# out to leave the changed nets visible at this width.
set block [ord::get_db_block]
set listing [open $::env(PNR_PICTURE_NETS)]
set names [dict create]
foreach line [split [read $listing] \n] {
  set name [lindex [split $line \t] 0]
  if {$name ne "" && [$block findNet $name] ne "NULL"} { dict set names $name 1 }
}
close $listing
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $names [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach name [dict keys $names] { select -type Net -name $name -highlight 0 }
puts "picture: [dict size $names] nets highlighted"

# draw macros and the listed nets, without the supply grid
save_image -width $::env(PNR_PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PNR_PICTURE)
