# LAYOUT REVISION 2
# The logic patch goes onto the routed database of release 1.1.1 with every start cell locked in place.
set patch_inverter INVx1_ASAP7_75t_R

# PLACEMENT
# New cells start at the centroid of the cells they connect to and are legalized into free sites nearby.
set centroid_passes 4
set centroid_net_pins 12                  ;# nets with more pins are left out of the mean
set max_displacement {40 10}              ;# um, x and y

# REPAIR
# Only new cells and buffers change: every start cell is kept from repair.
set setup_margin 5                        ;# ps
set hold_margin 5                         ;# ps
set hold_buffer_limit 2                   ;# percent of cells

# ROUTING
set route_threads 8
set route_iterations 64
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}

set settings_group r2
source flow/settings/variant.tcl
