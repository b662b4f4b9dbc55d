# Layout picture

# read the placed design
source $::env(PNR_TECH_TCL)
read_lef $tech(lef)
foreach lef $tech(cell_lefs) { read_lef $lef }
read_lef $tech(macro_lef)
read_def $::env(PNR_PICTURE_DEF)

# draw macros, pins and cell density without the supply grid
save_image -width $::env(PNR_PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(PNR_PICTURE)
