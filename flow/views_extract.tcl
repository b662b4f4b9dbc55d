# Parasitics of the final layout

# read the layout
foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
read_def $::env(VIEWS_DEF)

# Give the cut layers the kit's via resistance. The technology LEF has none,
# and the extractor would take the vias as shorts.
set rc [open $::env(VIEWS_PLATFORM_RC)]
set vias 0
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut resistance]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$resistance * 1000.0}]
    incr vias
  }
}
close $rc
if {$vias == 0} { error "views: no via resistance in $::env(VIEWS_PLATFORM_RC)" }
puts "views: $vias cut layers with the kit's via resistance"

# extract with the kit's rules, which hold one model for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PNR_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
puts "views: wrote $::env(VIEWS_SPEF)"
