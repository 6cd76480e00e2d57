set results $::env(FLOW_DIR)

read_db $results/5_route.odb
source flow/settings/platform.tcl
source flow/corners.tcl
source $platform/setRC.tcl
set_dont_use $dont_use
source flow/settings/eco.tcl
source flow/repair.tcl
source flow/extraction.tcl
if {$signoff_correlation} {
  source $::env(SIGNOFF_TIMING_HOOK)
}
set ::clock_tree_built 1
read_mode $::env(FLOW_SDC)
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# EXTRACTED TIMING OF BOTH MODES
if {$signoff_correlation} {
  extract_as_signoff $results/6_eco_before
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults -for_timing
}
source flow/vt_recovery.tcl

proc worst_slack {side} {
  with_output_to_variable text {report_worst_slack -$side}
  regexp {worst slack \S+ (\S+)} $text match slack
  return $slack
}
# A round runs where setup or hold is below round_below (setup and hold in ps), by default where either misses.
if {![info exists round_below]} { set round_below {0 0} }
lassign $round_below setup_below hold_below
set misses 0
foreach sdc [list $::env(SHIFT_SDC) $::env(FLOW_SDC)] {
  read_mode $sdc
  set setup [worst_slack max]
  set hold [worst_slack min]
  puts [format "%s: setup %.1f ps, hold %.1f ps" [file tail $sdc] $setup $hold]
  if {$setup < $setup_below || $hold < $hold_below} { incr misses }
}
# On sign-off's extraction the round also answers slew and capacitance beyond the libraries' limits, which the route
# stage repaired on its estimate only. The router's timer gives a net that case analysis holds constant no slew from
# its driver, where sign-off's timer does, so these checks read the functional mode with the ports that select a mode
# left free.
proc electrical_misses {} {
  read_mode $::env(FLOW_SDC)
  unset_case_analysis [get_ports $::mode_ports]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "electrical, mode ports free: $slews slew and $caps capacitance violations"
  read_mode $::env(FLOW_SDC)
  return [expr {$slews + $caps}]
}
set electrical 0
if {$signoff_correlation} {
  set electrical [electrical_misses]
}

if {$misses == 0 && $electrical == 0} {
  puts "ECO: no extracted corner is below [join $round_below { / }] ps, the routed database goes on unchanged"
  write_db $results/6_eco.odb
  write_def $results/6_eco.def
  exit
}

# PINS OF EVERY NET BEFORE THE ROUND
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins $block]

# REPAIR
remove_fillers
global_route -start_incremental
if {$electrical > 0} {
  unset_case_analysis [get_ports $mode_ports]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  read_mode $::env(FLOW_SDC)
}
if {$misses > 0} {
  repair_modes $setup_margin $hold_margin $hold_buffer_limit
}
source flow/slvt_limit.tcl
detailed_placement

# Nets whose pins changed or moved lose their wires and are routed again.
set after [net_pins $block]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
puts "ECO: $touched nets routed again"
global_route -end_incremental
detailed_route -output_drc $results/6_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_db $results/6_eco.odb
write_def $results/6_eco.def

if {$signoff_correlation} {
  extract_as_signoff $results/6_eco_extraction
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults -for_timing
}
report_modes
if {$signoff_correlation} { electrical_misses }
