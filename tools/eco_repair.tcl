# Hold repair of the place-and-route tool on a routed layout

# Repair hold to the margin and a little past it, only at the endpoints
# under that, and move no standing cell. laypnr's repair otherwise also
# pads endpoints that meet the margin (2,641 buffers for 391 endpoints on
# the release layout) and may move cells: -hold_missed_only,
# -skip_cell_moves and -skip_placing_again stop that. Its -hold_beyond left
# the worst endpoint 0.06 ps past the margin, so the target itself is
# raised. OpenROAD's hold repair pads no such endpoint and moves no cell.
proc repair_hold_in_place {hold_margin setup_margin beyond} {
  set target [expr {$hold_margin + $beyond}]
  if {[info commands set_extraction_rules_file] ne ""} {
    repair_timing -hold -hold_margin $target -setup_margin $setup_margin -hold_missed_only \
      -skip_cell_moves -skip_placing_again
  } else {
    repair_timing -hold -hold_margin $target -setup_margin $setup_margin
  }
}
