set results $::env(FLOW_DIR)

read_db $results/6_eco.odb
source flow/settings/platform.tcl
source flow/corners.tcl
source $platform/setRC.tcl
source flow/repair.tcl
source flow/extraction.tcl
if {$signoff_correlation} {
  source $::env(SIGNOFF_TIMING_HOOK)
}
set ::clock_tree_built 1
read_mode $::env(FLOW_SDC)

# ROUTING SHIELDS
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# DATABASE, DEF AND NETLIST
write_db $results/7_final.odb
write_def $results/7_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results/7_final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so the same SPEF serves every corner.
# Faults that the router left are counted in its report and fail sign-off.
# Extraction keeps going past them so that the views can still be written.
if {$signoff_correlation} {
  extract_as_signoff $results/7_final_extraction
  file copy -force $results/7_final_extraction.spef $results/7_final.spef
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
  write_spef $results/7_final.spef
  read_spef $results/7_final.spef
}

# CONSTRAINTS BY MODE
read_mode $::env(SHIFT_SDC)
write_sdc $results/7_final_shift.sdc
report_worst_slack -max
report_worst_slack -min
read_mode $::env(FLOW_SDC)
write_sdc $results/7_final_func.sdc
report_worst_slack -max
report_worst_slack -min
report_tns
