set results $::env(FLOW_DIR)
set target $::env(HANDOFF_SDC)

# TIMED FINAL LAYOUT
# The port delays are taken against a register near the mean clock arrival,
# so the constraints are read on the extracted layout at both corners, where
# the chosen register is near the mean at each.
read_db $results/7_final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_spef $results/7_final.spef
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $target.written

# STAND-ALONE CONSTRAINTS
# The writer names the slow library in every driving cell, which a session
# of another corner does not hold, so the cell is left to be found by name.
# Its stamp and list of library files stay out too.
set written [open $target.written]
set text [read $written]
close $written
set output [open $target w]
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^# (generated-by|libraries):} $line]} continue
  regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
  puts $output $line
}
close $output
file delete $target.written
