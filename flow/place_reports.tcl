set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)
estimate_parasitics -placement

# TIMING
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/place_paths.txt
report_worst_slack -max > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
check_setup -verbose > $reports/place_check_setup.txt

# CONGESTION
check_routability -report_file $reports/place_congestion.rpt

# DENSITY BY REGION
set report [open $reports/place_density.txt w]
set core [$block getCoreArea]
set total 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set total [expr {$total + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
}
set macro_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_total [expr {$macro_total + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
}
set free [expr {double([$core dx]) * [$core dy] - $macro_total}]
puts $report [format "block: standard cells %.1f um2, density %.3f of the area free of macros" \
  [expr {$total / $dbu / $dbu}] [expr {$total / $free}]]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_box [$inst getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    set size [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $size}] } else { set area [expr {$area + $size}] }
  }
  set band [expr {double([$box dx]) * [$box dy] - $macro_area}]
  puts $report [format "%-12s x %7.2f to %7.2f um  cells %8.1f um2  density %.3f" [$region getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {$area / $dbu / $dbu}] [expr {$area / $band}]]
}
close $report
