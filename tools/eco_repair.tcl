# laypnr: repair of an ECO on a routed database. Without these options the repair also moves cells along late paths
# and places a crowded die again (-skip_cell_moves, -skip_placing_again), changes the clock tree for a near miss
# (-skip_last_gasp), and rebuilds cones of logic (-skip_remap), all of which would touch start cells. Sourced by
# flow/r2_eco.tcl.
set ::eco_repair_options {-skip_cell_moves -skip_placing_again -skip_last_gasp -skip_remap}
