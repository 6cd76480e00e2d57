source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/read_libraries.tcl

read_db $::env(FLOW_DIR)/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# GLOBAL PLACEMENT
# The first pass holds each unit in its band and changes no cells, because the regions leave no rows for new buffers at
# the top level. The regions then go, since they keep every other cell out, and a second pass from the same places
# buffers and sizes for timing with port, repair and clock buffers free to stand where their nets need them.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
set block [ord::get_db_block]
set band_boxes {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend band_boxes [list [$region getName] [$box xMin] [$box xMax]]
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
global_placement -timing_driven -density $place_density -incremental {*}$place_options

# Density caps of the floorplan hold global placement only: the legaliser would take them as full blockages.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
source flow/spares.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl

# REPAIR
# scan_en is freed for the repair, so that its port buffer and its tree to every scan flop are built.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
source flow/slvt_limit.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
source flow/place_reports.tcl

write_db $::env(FLOW_DIR)/3_place.odb
write_def $::env(FLOW_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(FLOW_DIR)/3_place.v
