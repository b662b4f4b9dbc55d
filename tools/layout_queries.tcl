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

# Let wire estimates follow the extraction rules where the tool can. laypnr
# has set_extraction_rules_file for this, and OpenROAD keeps to set_layer_rc.
proc estimate_with_extraction_rules {rules} {
  if {[info commands set_extraction_rules_file] ne ""} {
    set_extraction_rules_file $rules
    puts "estimates: from the extraction rules $rules"
  } else {
    puts "estimates: from set_layer_rc, since the tool takes no extraction rules"
  }
}
