source flow/settings.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners route_eco

# filler cells alone, since IHP's decap cells break rule M1.b next to some cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage fill
