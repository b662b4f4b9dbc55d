# Abstract and netlists of the final layout

# read the final layout
set_thread_count $::env(PNR_THREADS)
source $::env(PNR_TECH_TCL)
read_lef $tech(lef)
foreach lef $tech(cell_lefs) { read_lef $lef }
read_lef $tech(macro_lef)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set out $::env(VIEWS_WORK)
file mkdir $out

# write the tool's abstract, which flow/views_lef.py redraws on the L outline
write_abstract_lef $out/prx.raw.lef

# write the M8 and M9 supply straps
set straps [open $out/straps.tsv w]
puts $straps "net\tlayer\tx0\ty0\tx1\ty1"
set dbu [$block getDbUnitsPerMicron]
foreach name {VDD VSS} {
  set count 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} { continue }
      puts $straps [join [list $name $layer {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        { format %.3f [expr {$value / double($dbu)}] }]] \t]
      incr count
    }
  }
  puts "views: $count M8 and M9 shapes of $name"
}
close $straps

# list the masters that have no signal pins (taps, fillers and decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} { continue }; set mterm }]
    if {![llength $signals]} { lappend physical [$master getName] }
  }
}
set left_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} { dict incr left_out $master }
}
dict for {master count} $left_out { puts "views: $count instances of $master left out of the timing netlist" }

# write the timing netlist without them, and the LVS netlist with them and the supplies
write_verilog -remove_cells $physical $out/prx.v
write_verilog -include_pwr_gnd $out/prx.lvs.v
puts "views: wrote $out/prx.raw.lef, straps.tsv, prx.v and prx.lvs.v"
