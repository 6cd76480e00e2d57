# Hold slack by endpoint at FF, on a database with the parasitics given or estimated, timed as the flow's stages time it.
set corners [dict create ff FF]
read_db $::env(CHECK_DB)
source flow/corners.tcl
source flow/repair.tcl
source flow/settings/platform.tcl
if {$signoff_correlation} {
  source $::env(SIGNOFF_TIMING_HOOK)
}
set ::clock_tree_built 1
read_mode $::env(FLOW_SDC)

# The placement estimate, as the ECO stages time a placed patch, when no parasitics are given.
if {$::env(CHECK_SPEF) eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(CHECK_SPEF)
}
write_hold_endpoints $::env(CHECK_OUT) ff 60
