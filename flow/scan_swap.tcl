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

# report the swap
puts "scan: $swapped flops swapped to ${scan_flop_to}"
if {[llength $kept]} {
  puts "scan: no scan twin for [llength $kept] flops ([lsort -unique $kept])"
}
