# Sagamore-PRX clock tree

# read the placement
set fragments $::env(PNR_FLOORPLAN_DIR)
source $fragments/settings.tcl
set pnr_from_db $::env(PNR_OUT)/place.odb
source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set reports $::env(PNR_OUT)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimate clock wires as M5, where the tree is routed. The platform's
# clock value is M1-like and overstates insertion delay by half.
set_wire_rc -clock -layer M5

# find the SRAMs' clock gates before the tree puts buffers behind them
set block [ord::get_db_block]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_gates $inst
      break
    }
  }
}

# build both trees in LVT buffers, skew bounded so that the port registers
# at both ends of the L stay near the mean arrival
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew $cts_max_skew -max_slew $cts_max_slew

# Move each SRAM clock gate up to the input of the buffer that drives it, so
# that the SRAMs are clocked one stage before the registers. Their inputs need
# 50 ps of hold, and their writes have over 250 ps of setup slack.
foreach gate $sram_gates {
  set clock_pin [$gate findITerm CLK]
  set leaf [$clock_pin getNet]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {![string match BUF* [[$driver getMaster] getName]]} { continue }
  $clock_pin disconnect
  $clock_pin connect [[$driver findITerm A] getNet]
  puts "cts: [$gate getName] moved from [$leaf getName] to [[[$driver findITerm A] getNet] getName]"
}

# Clock the listed registers one level up the tree, from the input of the
# buffer that drives them
foreach pattern $cts_early_registers {
  foreach cell [get_cells -quiet $pattern] {
    # skip the buffers that repair names after the register
    set inst [$block findInst [get_full_name $cell]]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { continue }
    set leaf [$clock_pin getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "cts: [$inst getName] is not clocked by a tree buffer"
    }
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    puts "cts: [$inst getName] moved from [$leaf getName] to [[[$driver findITerm A] getNet] getName]"
    if {$cts_early_buffer ne ""} {
      set name early_clock_[llength [get_cells -quiet early_clock_*]]
      set buffer [insert_buffer -buffer_cell $cts_early_buffer -load_pins [get_pins -of_objects $cell -filter "name == CLK"] \
        -buffer_name $name -net_name ${name}_net]
      set_dont_touch $buffer
    }
  }
}

# Delay rclk's tree at its root
set rclk_net [[$block findBTerm rclk] getNet]
for {set stage 0} {$stage < $cts_rclk_delay_stages} {incr stage} {
  set buffer [insert_buffer -buffer_cell $cts_delay_buffer -net [$rclk_net getName] \
    -buffer_name rclk_delay_$stage -net_name rclk_delay_net_$stage]
  set_dont_touch $buffer
}
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew_tree.rpt

# Read the constraints again now that the tree stands, so that the port
# delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup with the stage margin, then hold. Hold repair keeps the same
# setup margin, since with none it put hold cells on nets of critical paths
# and took setup from 49.4 to 23.7 ps.
repair_timing -setup -setup_margin $cts_setup_margin
set_dont_use $tech(dont_use_hold)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin

# legalize
detailed_placement
check_placement -verbose

# report the tree and the slack at each corner
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $reports/cts_hold.rpt
write_stage_summary $reports/cts_summary.rpt
write_endpoint_slack $reports/cts_endpoints.tsv $macros_master
write_clock_arrivals $reports/cts_clock_arrivals.tsv $macros_master
report_design_area

# save the tree
write_db $::env(PNR_OUT)/cts.odb
write_def $::env(PNR_OUT)/cts.def
