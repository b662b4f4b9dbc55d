# Sagamore-PRX floorplan

# read the design
set fragments $::env(PNR_FLOORPLAN_DIR)
source $fragments/settings.tcl
source [file join [file dirname [info script]] read_design.tcl]

# make the outline, rows and tracks
source $fragments/outline.tcl
source $::env(PNR_TRACKS_TCL)

# place the macros
source $fragments/macros.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Drop rows shorter than 14 um beside a macro, since they would get no tap.
tapcell -distance $taps_distance \
  -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
  -halo_width_x $macros_halo -halo_width_y $macros_halo \
  -row_min_width $macros_row_min_width

# add blockages and pins
source $fragments/blockages.tcl
source $fragments/pins.tcl

# swap scan flops, then build the grid over every cell
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] pdn.tcl]

# save the floorplan
set out $::env(PNR_OUT)
file mkdir $out
write_db $out/floorplan.odb
write_def $out/floorplan.def
