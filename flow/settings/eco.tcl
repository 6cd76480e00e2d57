# ECO ROUND
# A round runs when an extracted corner of either mode misses setup or hold, and with signoff_correlation also on a
# slew or capacitance over its limit.
set setup_margin 5                   ;# ps
set hold_margin 5                    ;# ps
set hold_buffer_limit 10             ;# percent of cells
set slew_margin 2                    ;# percent, on sign-off's extraction only
set cap_margin 2                     ;# percent, on sign-off's extraction only
set mode_ports scan_en               ;# held by case analysis in each mode, switching between them
set route_threads 4
set route_iterations 64
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}

set settings_group eco
source flow/settings/variant.tcl
