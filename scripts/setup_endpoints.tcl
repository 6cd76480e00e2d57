# Setup slack of every endpoint at SS in the functional mode, with its worst startpoint, and the ten worst setup paths
# with the clock network, uncertainty, reconvergence and derates in, for scripts/endpoint_classes.py.
# Sourced into a stage's session (global placement, global route), it times what that session has. On its own, with
# CHECK_DB and CHECK_SPEF, it times a database on the parasitics given, one corner in the session and the parasitics
# read before the constraints, as sign-off reads them, and gates timed input by input as sign-off's timer does.
# Writes SETUP_OUT.txt (lines 'setup ENDPOINT SLACK_PS STARTPOINT') and SETUP_OUT_paths.txt.
if {[info exists ::env(CHECK_DB)]} {
  set corners [dict create ss SS]
  read_db $::env(CHECK_DB)
  source flow/corners.tcl
  source flow/repair.tcl
  source $::env(SIGNOFF_TIMING_HOOK)
  set ::clock_tree_built 1
  if {![file readable $::env(CHECK_SPEF)]} { error "no parasitics at $::env(CHECK_SPEF)" }
  read_spef $::env(CHECK_SPEF)
  read_mode $::env(FLOW_SDC)
}

# corner: the slow corner's name in a session of several corners, or empty in one of a single corner.
proc write_setup_endpoints {base {corner ""}} {
  set scene [expr {$corner ne "" ? [list -corner $corner] : {}}]
  set slacks {}
  foreach path_end [find_timing_paths -path_delay max {*}$scene -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {[dict exists $slacks $pin] && [lindex [dict get $slacks $pin] 0] <= $slack} continue
    dict set slacks $pin [list $slack [get_full_name [get_property $path_end startpoint]]]
  }
  set out [open $base.txt w]
  dict for {pin value} $slacks {
    puts $out "setup $pin [join $value]"
  }
  close $out
  report_checks -path_delay max {*}$scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $base\_paths.txt
  puts "setup endpoints at SS: [dict size $slacks], written to $base.txt, ten worst paths to $base\_paths.txt"
}

if {[info exists ::env(CHECK_DB)]} {
  write_setup_endpoints $::env(SETUP_OUT)
}
