# Setup and hold repair at both corners in the functional mode, then hold
# repair with the shift constraints read over it, so the scan paths that the
# functional case analysis switches off get their hold buffers too. The
# functional constraints are read again at the end.
# The constraints of a mode, timed with the built tree.
proc read_mode {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# A stage's settings may set setup_repair_scope to failing: its setup repair then changes only the cells of the paths
# under the margin, with the options that the tools' hook gives (SETUP_REPAIR_HOOK).
proc repair_modes {setup_margin hold_margin buffer_limit} {
  set options {}
  if {[info exists ::setup_repair_scope] && $::setup_repair_scope eq "failing"} {
    source $::env(SETUP_REPAIR_HOOK)
    set options $::setup_repair_options
  }
  repair_timing -setup -setup_margin $setup_margin {*}$options
  # A product may free delay cells for hold repair alone (hold_delay_cells), so that one cell takes the place of a
  # chain of buffers.
  if {[info exists ::hold_delay_cells]} {
    unset_dont_use [get_lib_cells $::hold_delay_cells]
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_limit
  read_mode $::env(SHIFT_SDC)
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_limit
  read_mode $::env(FLOW_SDC)
  if {[info exists ::hold_delay_cells]} {
    set_dont_use [get_lib_cells $::hold_delay_cells]
  }
}

proc report_modes {} {
  foreach mode {SHIFT_SDC FLOW_SDC} {
    read_mode $::env($mode)
    puts "$mode"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
  }
}

# Hold slack of every endpoint below a bound in both modes at one corner, worst of the two, for the correlation of
# this stage's parasitics with later extraction.
proc write_hold_endpoints {path corner bound} {
  set slacks {}
  foreach mode {SHIFT_SDC FLOW_SDC} {
    read_mode $::env($mode)
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                        -endpoint_path_count 1 -slack_max $bound] {
      set pin [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
    }
  }
  set file [open $path w]
  dict for {pin slack} $slacks { puts $file "$pin $slack" }
  close $file
  puts "hold endpoints below $bound ps at $corner: [dict size $slacks], written to $path"
}
