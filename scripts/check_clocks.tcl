# Insertion delay and skew of every clock over all of its sinks, flops and
# SRAM clock pins alike, at the slow and the fast corner or at the one corner
# given. Arrivals are the late ones of each corner, derates included.
set insertion_limit 350              ;# ps
set skew_limit 80                    ;# ps

if {[info exists ::env(CHECK_CORNER)]} {
  set corners [dict create $::env(CHECK_CORNER) [string toupper $::env(CHECK_CORNER)]]
}
read_db $::env(CHECK_DB)
source flow/corners.tcl
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# SINKS
foreach pin [all_registers -edge_triggered -clock_pins] {
  set sinks([get_full_name $pin]) $pin
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    set sinks($name) [get_pins $name]
  }
}

# ARRIVALS BY CLOCK AND CORNER
foreach pin [lmap name [lsort [array names sinks]] {set sinks($name)}] {
  foreach corner [dict keys $corners] {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    foreach {match clock late} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
      lappend arrivals($clock,$corner) [list $late [get_full_name $pin]]
    }
  }
}

# RESULTS
set failed 0
puts [format "%-10s %-6s %7s %10s %10s %10s %8s  %s" clock corner sinks earliest mean latest skew result]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach corner [dict keys $corners] {
    if {![info exists arrivals($clock,$corner)]} {
      puts [format "%-10s %-6s reaches no sink  FAIL" $clock $corner]
      set failed 1
      continue
    }
    set times [lsort -real -index 0 $arrivals($clock,$corner)]
    lassign [lindex $times 0] earliest first
    lassign [lindex $times end] latest last
    set skew [expr {$latest - $earliest}]
    set mean [expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 0}]] / [llength $times]}]
    set result PASS
    if {$latest > $insertion_limit || $skew > $skew_limit} {
      set result FAIL
      set failed 1
    }
    puts [format "%-10s %-6s %7d %10.1f %10.1f %10.1f %8.1f  %s" $clock $corner [llength $times] $earliest $mean \
      $latest $skew $result]
    puts "  earliest $first, latest $last"
  }
}
exit $failed
