# Routed netlist for the equivalence check

# read the layout
foreach lef $::env(EQ_LEFS) {
  read_lef $lef
}
read_def $::env(EQ_DEF)

# collect masters without signal pins
set block [ord::get_db_block]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

# count what is left out
set dropped 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr dropped
  } else {
    incr kept
  }
}
puts "eqcheck_netlist: [llength $physical] masters without signal pins"
puts "eqcheck_netlist: instances kept $kept, left out $dropped"

# write the netlist without them
write_verilog -remove_cells $physical $::env(EQ_VERILOG)

# check that none is left
set stream [open $::env(EQ_VERILOG)]
set left 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(\S+)\s} $line -> cell] && $cell in $physical} {
    incr left
  }
}
close $stream
if {$left > 0} {
  error "eqcheck_netlist: $left physical-only instances left in $::env(EQ_VERILOG)"
}
puts "eqcheck_netlist: wrote $::env(EQ_VERILOG)"
