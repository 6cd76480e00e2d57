set share_limit 0.28

read_db $::env(CHECK_DB)

# Logic cells only: taps, fillers, decaps and the SRAMs are left out.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
set result [expr {$cells > 0 && $share <= $share_limit ? "PASS" : "FAIL"}]
puts [format "%s SLVT share %.2f%% (%d of %d logic cells), limit %.0f%%" $result [expr {100 * $share}] $slvt $cells \
  [expr {100 * $share_limit}]]
exit [expr {$result eq "PASS" ? 0 : 1}]
