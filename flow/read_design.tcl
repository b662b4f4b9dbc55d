# Design and libraries

# set threads and technology
set_thread_count $::env(PNR_THREADS)
source $::env(PNR_TECH_TCL)

# read libraries at both corners, the macro's typical view in each
define_corners slow fast
foreach lib [concat $tech(libs_ss) $tech(macro_lib_typical)] { read_liberty -corner slow $lib }
foreach lib [concat $tech(libs_ff) $tech(macro_lib_typical)] { read_liberty -corner fast $lib }

# read physical views
read_lef $tech(lef)
foreach lef $tech(cell_lefs) { read_lef $lef }
read_lef $tech(macro_lef)

# read the netlist or an earlier stage
if {[info exists pnr_from_db]} {
  read_db $pnr_from_db
} else {
  read_verilog $::env(PNR_NETLIST)
  link_design $::env(PNR_TOP)
}
read_sdc $::env(PNR_SDC)

# set wire values, M8 and M9 from the extraction rules
source $::env(PNR_RC_TCL)
set_layer_rc -layer M8 -resistance $power_m8_resistance
set_layer_rc -layer M9 -resistance $power_m9_resistance

# Free the scan flops for sizing, which synthesis leaves out.
set_dont_use [lsearch -all -inline -not $tech(dont_use_synthesis) SDF*]
