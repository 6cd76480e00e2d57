source flow/settings/platform.tcl
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "7_final"}]

# FINAL LAYOUT AT ONE CORNER
# The port delays count from the register nearest the mean clock arrival,
# which the committed constraints choose at every corner loaded. Sign-off
# loads one corner a session, reads the layout in this timer and uses its own
# extraction, so the file is written in the same way to name its register.
set corner $::env(HANDOFF_CORNER)
set corners [dict create $corner [string toupper $corner]]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
source flow/corners.tcl
read_def $::env(FLOW_DIR)/$layout.def

# Names in this extraction hold the hierarchy separator as a plain character,
# so the file's own divider is set while it is read, or many nets stay bare.
set parasitics $::env(HANDOFF_SPEF)
set file [open $parasitics]
while {[gets $file line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $file
sta::set_path_divider $divider
read_spef $parasitics
sta::set_path_divider /

# STAND-ALONE CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
