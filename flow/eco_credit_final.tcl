# Release 1.3 layout from the spliced routing

# read the spliced layout with its libraries and constraints
set_thread_count $::env(PNR_THREADS)
source $::env(PNR_TECH_TCL)
define_corners slow fast
foreach lib [concat $tech(libs_ss) $tech(macro_lib_typical)] { read_liberty -corner slow $lib }
foreach lib [concat $tech(libs_ff) $tech(macro_lib_typical)] { read_liberty -corner fast $lib }
read_lef $tech(lef)
foreach lef $tech(cell_lefs) { read_lef $lef }
read_lef $tech(macro_lef)
read_def $::env(ECO_DEF)
read_sdc $::env(PNR_SDC)

# Check the wiring for opens and dead ends
set faults [check_wiring -verbose]
puts "eco: $faults wiring faults"
if {$faults > 0} { error "eco: the spliced wiring has $faults faults" }

set out $::env(ECO_OUT)
write_db $out/prx.final.odb
write_def $out/prx.final.def
write_verilog $out/prx.final.v
