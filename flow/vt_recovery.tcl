# THRESHOLD BY SLACK
# With vt_recovery_margin set, SLVT and LVT logic cells go to their RVT twin, which has the same footprint and pins,
# so no wire changes. Cells are taken from the most setup slack down, and a swap that leaves any path through the
# cell under the margin at SS is taken back. Flops, clock gates, clock buffers and hold buffers keep their flavor.
if {[info exists vt_recovery_margin]} {
  read_mode $::env(FLOW_SDC)
  set db [ord::get_db]

  proc setup_slack {inst} {
    set slack 1e30
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin_slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
    }
    return $slack
  }

  set ranked {}
  set leakage_cells {SL 0 L 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name match stem flavor]} continue
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} continue
    if {[string match ICG* $name] || [string match FILLER* $name]} continue
    if {[string match clk* [$inst getName]] || [string match *hold* [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
    set twin [$db findMaster ${stem}R]
    if {$twin eq "NULL"} continue
    set slack [setup_slack $inst]
    if {$slack < $vt_recovery_margin} continue
    lappend ranked [list $slack $inst $master $twin]
  }

  set swapped 0
  set kept 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lassign $entry slack inst master twin
    $inst swapMaster $twin
    if {[setup_slack $inst] < $vt_recovery_margin} {
      $inst swapMaster $master
      incr kept
    } else {
      incr swapped
    }
  }
  puts [format "threshold by slack: %d of %d SLVT and LVT logic cells to RVT, %d kept for the %.0f ps margin" \
    $swapped [llength $ranked] $kept $vt_recovery_margin]
}
