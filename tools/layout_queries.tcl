# Netlist queries of the place-and-route tool

# Names of the registers that the inputs reach or that feed the outputs.
# laypnr has get_fanout and get_fanin in place of OpenSTA's all_fanout and
# all_fanin.
proc port_register_names {inputs outputs} {
  set names {}
  if {[info commands get_fanout] ne ""} {
    set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to $outputs -startpoints_only -only_cells]]
  } else {
    set cells [concat [get_cells -of_objects [all_fanout -from $inputs -endpoints_only -flat]] \
      [get_cells -of_objects [all_fanin -to $outputs -startpoints_only -flat]]]
  }
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name ne ""} { lappend names $name }
  }
  return $names
}
