# Scan flop swap

# find the scan enable
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

# replace each plain flop by the scan flop of the same drive and threshold
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp "^${scan_flop_from}(x\[0-9\]+)_(.*)\$" $master_name -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster "${scan_flop_to}${drive}_${suffix}"]
  if {$scan_master eq "NULL"} {
    lappend kept $master_name
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
  odb::dbInst_destroy $inst

  # hold the scan input on the flop's own output until the chains are stitched
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Open the clock gates that synthesis inferred in shift. Their test enable
# comes out of synthesis tied low, so the flops behind them would shift only
# while the functional enable happens to be 1.
set tie_low [lindex $tech(tie_low) 0]
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable} { continue }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $tie_low} { set tied 1 }
  }
  if {!$tied} { continue }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}

# report the swap
puts "scan: $swapped flops swapped to ${scan_flop_to}"
puts "scan: $opened clock gates take their test enable from scan_en"
if {[llength $kept]} {
  puts "scan: no scan twin for [llength $kept] flops ([lsort -unique $kept])"
}
