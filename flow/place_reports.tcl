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

# DENSITY BY BAND
# As at the floorplan: cells count in the band that holds their centre, over the band's rows less their taps.
set report [open $reports/place_density.txt w]
set core [$block getCoreArea]
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$master getWidth] * double([$master getHeight])}]]
  if {[$master getType] eq "CORE_WELLTAP"} { lappend taps $entry } else { lappend cells $entry }
}
proc area_in {entries x0 x1} {
  set area 0.0
  foreach entry $entries {
    lassign $entry x size
    if {$x >= $x0 && $x < $x1} { set area [expr {$area + $size}] }
  }
  return $area
}
proc free_area {x0 x1} {
  set area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set overlap [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    if {$overlap > 0} { set area [expr {$area + double($overlap) * [$box dy]}] }
  }
  expr {$area - [area_in $::taps $x0 $x1]}
}
puts $report [format "block: standard cells %.1f um2, density %.3f of the rows less their taps" \
  [expr {[area_in $cells [$core xMin] [$core xMax]] / $dbu / $dbu}] \
  [expr {[area_in $cells [$core xMin] [$core xMax]] / [free_area [$core xMin] [$core xMax]]}]]
foreach band $band_boxes {
  lassign $band name x0 x1
  set area [area_in $cells $x0 $x1]
  puts $report [format "%-12s x %7.2f to %7.2f um  cells %8.1f um2  density %.3f" $name [expr {$x0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$area / $dbu / $dbu}] [expr {$area / [free_area $x0 $x1]}]]
}
close $report
