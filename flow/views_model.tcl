# Timing model of the final layout at one corner

# Load one corner only. With several loaded, the fast model takes the slow
# clock-to-output delays, which would hide hold misses at the parent.
set corner $::env(VIEWS_CORNER)
set_thread_count $::env(PNR_THREADS)
source $::env(PNR_TECH_TCL)
foreach lib [concat $tech(libs_[string tolower $corner]) $tech(macro_lib_typical)] { read_liberty $lib }
read_lef $tech(lef)
foreach lef $tech(cell_lefs) { read_lef $lef }
read_lef $tech(macro_lef)
read_db $::env(VIEWS_ODB)

# The data inputs carry the specification's driver from this corner's library,
# and the clock ports none. The model writer leaves drivers out of its arcs
# either way, so they change only the slack reported here.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# report the slack that the model stands for
puts "views: $corner worst setup slack [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# write the model
write_timing_model -library_name prx_$corner -cell_name prx $::env(VIEWS_LIB)
puts "views: wrote $::env(VIEWS_LIB)"
