set results $::env(FLOW_DIR)

read_db $results/4_cts.odb
source flow/settings/platform.tcl
source flow/corners.tcl
source $platform/setRC.tcl
set_dont_use $dont_use
source flow/settings/route.tcl
source flow/repair.tcl
source flow/extraction.tcl
if {$signoff_correlation} {
  source $::env(SIGNOFF_TIMING_HOOK)
}
set ::clock_tree_built 1
read_mode $::env(FLOW_SDC)
set_thread_count $route_threads

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $results/5_route_congestion.rpt
estimate_parasitics -global_routing
report_modes

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_modes $setup_margin $hold_margin $hold_buffer_limit
source flow/slvt_limit.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_modes
write_hold_endpoints $::env(REPORT_DIR)/route_hold_endpoints.txt ff 60

# ANTENNAS
set antenna_count [check_antennas]
if {$antenna_count > 0 && $antenna_diode ne ""} {
  repair_antennas $antenna_diode -iterations $antenna_iterations
}

# DETAILED ROUTE
detailed_route -output_drc $results/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# FILL
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# DATABASE
# Written before extraction, which drops the router's patches.
write_db $results/5_route.odb
write_def $results/5_route.def

# EXTRACTED TIMING
# Faults that the router left are counted in its report. Extraction keeps
# going past them so that the timing of this stage is still reported.
if {$signoff_correlation} {
  extract_as_signoff $results/5_route_extraction
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults -for_timing
}
report_modes
report_clock_skew
