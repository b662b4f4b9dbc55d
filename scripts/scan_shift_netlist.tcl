# Placed netlist for the scan shift bench

# read the physical views and the layout
foreach lef $::env(CHECKS_LEFS) { read_lef $lef }
read_def $::env(CHECKS_DEF)

# write the netlist with taps and without supplies
write_verilog $::env(CHECKS_NETLIST)
puts "scan netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(CHECKS_NETLIST)"
