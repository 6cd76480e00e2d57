# Sign-off's extraction of the database in memory: the layout is written as DEF, extracted in the timer that
# sign-off runs, and its parasitics are read back. The files stay beside the stage's results.
proc extract_as_signoff {prefix} {
  write_def $prefix.def
  set ::env(EXTRACT_DEF) $prefix.def
  set ::env(EXTRACT_SPEF) $prefix.spef
  exec {*}$::env(TIMER_RUN) flow/extract.tcl > $prefix.log 2>@1
  read_spef $prefix.spef
}
