# GLOBAL-ROUTE JUDGEMENT
# Sourced after the route stage's repair on global routes, in place of its detailed routing, so that an outline or
# setting is judged before detailed routing: the worst setup paths at SS in func (ten of each clock, sorted, the
# ten worst first), every setup endpoint at SS for the sort by unit and path class, the worst slacks of both modes,
# then a fresh global route of the repaired netlist with its usage and overflow per layer, its guides for the
# congestion map, and the layout for the density by band.
set judge $::env(REPORT_DIR)
read_mode $::env(FLOW_SDC)
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded \
  -fields {slew cap fanout} > $judge/gr_paths.txt
source scripts/setup_endpoints.tcl
write_setup_endpoints $judge/gr_setup ss
report_modes
global_route -congestion_iterations $congestion_iterations -verbose -guide_file $judge/gr.guide \
  -congestion_report_file $judge/gr_congestion.rpt
write_def $judge/gr.def

# The settings that the density and the map read.
source flow/settings/floorplan.tcl
set file [open $judge/gr_settings.txt w]
puts $file "pin_keepout $pin_keepout"
puts $file "layer_adjustments $layer_adjustments"
close $file
