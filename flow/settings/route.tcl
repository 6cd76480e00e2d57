# GLOBAL ROUTE
# Capacity kept back on each layer for the detailed router. M2 loses most
# because the rails and pin access crowd it.
set layer_adjustments {M2 0.50 M3 0.35 M4 0.25 M5 0.20 M6 0.15 M7 0.15}
set congestion_iterations 100

# REPAIR AFTER GLOBAL ROUTE
# Hold at sign-off's extraction read up to 13.6 ps below this stage's estimate on the same endpoints, and the Liberty
# models up to 0.3 ps from flat timing, so the margin covers both.
set setup_margin 5                   ;# ps
set hold_margin 14                   ;# ps
set hold_buffer_limit 30             ;# percent of cells

# DETAILED ROUTE
set route_threads 4
set route_iterations 64

# ANTENNAS
# ASAP7 has no antenna rules and no diode, so the check finds nothing there.
set antenna_diode ""
set antenna_iterations 5

# FILL
# Plain fillers only. Decaps added after routing can break spacing to wires.
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}

set settings_group route
source flow/settings/variant.tcl
