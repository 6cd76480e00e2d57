source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
set reports $env(REPORT_DIR)
file mkdir $reports
set_thread_count $env(THREADS)

# LIBRARIES
# LVT comes first because it sets the units, and the SRAM views come last because they are in ns.
foreach lib $slow_libs {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_lef -tech $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# CELL CHOICE
# Every flop must have a scan twin for the swap after the floorplan, so only LVT DFFHQN (to SDFH) is left, and DFFHQx4 is
# barred because its Q output has none. Scan cells come from the swap and clock gates from the RTL, never from mapping.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF*
              DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}
set_tie_cells -high [list $tie_high H] -low [list $tie_low L] -per_port

# SOURCES
# Each unit of the floorplan's bands keeps its own module, so that its cells can be counted and placed by band.
# A product that switches RTL features on names their defines.
foreach define [expr {[info exists env(RTL_DEFINES)] ? $env(RTL_DEFINES) : ""}] {
  read_rtl -define $define
}
read_rtl -top $env(DESIGN_TOP) -ignore_assertions {*}$env(RTL_FILES)
foreach band $unit_bands {
  foreach unit [lindex $band 1] {
    set_keep_hierarchy $unit
  }
}

# REGISTERS
set_reset_inputs {rst_n cfg_rst_n}
# Registers keep their RTL names and polarity, so that sign-off's RTL comparison and equivalence pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(FLOW_SDC)

# SYNTHESIS
synthesize -effort $env(SYNTH_EFFORT) -stages $env(FLOW_DIR)/synth_stages

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_memories > $reports/synth_memories.txt
write_register_record $reports/synth_registers.tsv

# AREA BY UNIT
# Each kept module's own cells, without the kept modules below it.
set table [open $reports/synth_units.txt w]
puts $table [format "%-20s %8s %8s %10s" module cells flops "area (um2)"]
set module ""
foreach line [split [read [open $reports/synth_cells.txt]] \n] {
  if {[regexp {^=== (\S+) ===} $line - module]} {
    set flops 0
  } elseif {[regexp {^\s+(\d+)\s+[0-9.]+ cells} $line - cells]} {
  } elseif {[regexp {^\s+(\d+)\s+[0-9.]+\s+DFF} $line - count]} {
    incr flops $count
  } elseif {[regexp {Chip area for module '\\?(\S+)': (\S+)} $line - module area]} {
    puts $table [format "%-20s %8d %8d %10.1f" $module $cells $flops $area]
  }
}
close $table

write_netlist $env(FLOW_DIR)/1_synth.v
