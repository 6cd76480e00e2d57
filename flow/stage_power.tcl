source flow/settings/platform.tcl
set out $::env(STAGE_POWER_DIR)

read_db $::env(STAGE_DB)
foreach lib $slow_libs {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# WORKLOAD ACTIVITY
# The stage's netlist ran the workload with the testbench around it, so every
# pin, clock and gated clock pins included, has its own toggles.
read_vcd -scope saone_vpu_tb/dut $::env(STAGE_VCD)
report_power -digits 6 > $out/report_power.txt

# PER-INSTANCE TABLE
# In the columns of sign-off's power table, so that scripts/power_breakdown.py
# reads both.
set table [open $out/power/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
