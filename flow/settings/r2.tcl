# LAYOUT REVISION 2
# The logic patch goes onto the routed database of release 1.1.1 with every start cell locked in place.
set patch_inverter INVx1_ASAP7_75t_R

# PLACEMENT
# New cells start at the centroid of the cells they connect to and are legalized into free sites nearby.
set centroid_passes 4
set centroid_net_pins 12                  ;# nets with more pins are left out of the mean
set max_displacement {40 10}              ;# um, x and y

# CLOCK
set clock_copy_distance 20                ;# um from a leaf's driver beyond which new registers take a copy of it

# REPAIR
# Only new cells and buffers change: every start cell is kept from repair. On release 1.5's patch endpoints sign-off's
# extraction gave hold at FF up to 12.6 ps below the placement estimate (9.6 ps at the 0.1% point), so the placed
# patch is repaired to 10 ps and the route stage's rounds mend the rest on sign-off's extraction.
set setup_margin 5                        ;# ps
set hold_margin 10                        ;# ps, on the placement estimate
set hold_buffer_limit 2                   ;# percent of cells

# ROUNDS ON SIGN-OFF'S EXTRACTION
set eco_rounds 4
set round_setup_target 0                  ;# ps
set round_hold_target 3                   ;# ps
set round_setup_margin 5                  ;# ps
set round_hold_margin 5                   ;# ps

# ROUTING
set route_threads 8
set route_iterations 64
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}

set settings_group r2
source flow/settings/variant.tcl
