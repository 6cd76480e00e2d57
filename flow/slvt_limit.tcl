source flow/settings/place.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SLVT SHARE
# Counted over placed logic cells, taps aside. Above the limit, the SLVT cells with the most setup slack go back to LVT.
set logic_cells 0
set slvt_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr logic_cells
  if {[string match *$slvt_suffix [$master getName]]} { lappend slvt_cells $inst }
}
set allowed [expr {int(floor($slvt_share_limit * $logic_cells))}]
set excess [expr {[llength $slvt_cells] - $allowed}]
puts [format "SLVT: %d of %d cells (%.1f%%), limit %d" [llength $slvt_cells] $logic_cells \
  [expr {100.0 * [llength $slvt_cells] / $logic_cells}] $allowed]
if {$excess > 0} {
  estimate_parasitics -placement
  set ranked {}
  foreach inst $slvt_cells {
    set slack 1e30
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin_slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
    }
    lappend ranked [list $slack $inst]
  }
  set swapped 0
  foreach pair [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set inst [lindex $pair 1]
    regsub "$slvt_suffix\$" [[$inst getMaster] getName] $slvt_fallback_suffix twin
    if {[$inst swapMaster [$db findMaster $twin]]} { incr swapped }
  }
  puts "SLVT: $swapped cells back to LVT"
  if {[llength $slvt_cells] - $swapped > $allowed} {
    error "SLVT: the share is still above the limit"
  }
}
