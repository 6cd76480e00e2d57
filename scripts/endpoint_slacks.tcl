# Setup slack at SS and hold slack at FF by endpoint in the functional mode, or the worst paths to listed endpoints.

# ONE CORNER A SESSION
# Sign-off times each corner in a session of its own. Without CHECK_DB the script is sourced into a session that
# has its corners and parasitics already.
if {[info exists ::env(CHECK_DB)]} {
  set corners [dict create $::env(CHECK_CORNER) [string toupper $::env(CHECK_CORNER)]]
  read_db $::env(CHECK_DB)
  source flow/corners.tcl
  source flow/repair.tcl
  set ::clock_tree_built 1

  # The port delays take their reference register from the clock arrivals when the constraints are read, so the
  # parasitics come first, in the order that sign-off reads them.
  if {![file readable $::env(CHECK_SPEF)]} { error "no parasitics at $::env(CHECK_SPEF)" }
  read_spef $::env(CHECK_SPEF)
}
read_mode $::env(FLOW_SDC)
set sides {}
foreach {side corner delay} {setup ss max hold ff min} {
  if {[dict exists $corners $corner]} { lappend sides $side $corner $delay }
}
set out [open $::env(CHECK_OUT) w]

# WORST PATHS OF LISTED ENDPOINTS
if {[info exists ::env(CHECK_PATHS)]} {
  set file [open $::env(CHECK_PATHS)]
  set requests [split [string trim [read $file]] \n]
  close $file
  set count 0
  foreach {side corner delay} $sides {
    foreach request $requests {
      if {[lindex $request 0] ne $side} continue
      set endpoint [lindex $request 1]
      set pins [get_pins -quiet $endpoint]
      if {[llength $pins] == 0} { set pins [get_ports -quiet $endpoint] }
      if {[llength $pins] == 0} {
        puts $out "path $side $endpoint none"
        continue
      }
      with_output_to_variable text {
        report_checks -to $pins -path_delay $delay -corner $corner -format full_clock_expanded -fields {net} -digits 3
      }
      puts $out "path $side $endpoint"
      puts $out $text
      puts $out "end $side $endpoint"
      incr count
    }
  }
  puts "paths of $count endpoints written to $::env(CHECK_OUT)"
} else {

  # SLACK BY ENDPOINT
  # An endpoint of several path groups keeps its worst slack.
  foreach {side corner delay} $sides {
    set slacks {}
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10000000 \
                        -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      if {[dict exists $slacks $pin] && [lindex [dict get $slacks $pin] 0] <= $slack} continue
      dict set slacks $pin [list $slack [get_full_name [get_property $path_end startpoint]]]
    }
    dict for {pin value} $slacks {
      puts $out "$side $pin [join $value]"
    }
    puts "$side endpoints at [string toupper $corner]: [dict size $slacks]"
  }
}
close $out
