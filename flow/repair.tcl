# Setup and hold repair at both corners in the functional mode, then hold
# repair with the shift constraints read over it, so the scan paths that the
# functional case analysis switches off get their hold buffers too. The
# functional constraints are read again at the end.
# The constraints of a mode, timed with the built tree.
proc read_mode {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc repair_modes {setup_margin hold_margin buffer_limit} {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_limit
  read_mode $::env(SHIFT_SDC)
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_limit
  read_mode $::env(FLOW_SDC)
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
