set limit 0.5                        ;# ps
set handoff $::env(CHECK_HANDOFF_SDC)
set reference $::env(CHECK_REFERENCE)
set corner $::env(CHECK_CORNER)
set label "[file rootname [file tail $handoff]]"

# FILE CONTENT
set failed 0
set file [open $handoff]
set text [read $file]
close $file
foreach line [split $text \n] {
  if {[regexp -nocase {signoff} $line] || [regexp {^\s*source\s} $line]} {
    puts "FAIL $label reads or names an installation: $line"
    set failed 1
  }
}

# SIGN-OFF SLACKS
# A row is a path group's worst path to one endpoint, in ns. The port rows
# of the inputs are those that start at an input port.
if {![file readable $reference]} {
  puts "FAIL $label: no sign-off timing at $reference"
  exit 1
}
set file [open $reference]
set rows [split [string trimright [read $file] \n] \n]
close $file
set inputs {}
foreach row $rows {
  set fields [split $row \t]
  if {[lindex $fields 0] eq "port" && [lindex $fields 2] eq "input"} {
    dict set inputs [lindex $fields 1] 1
  }
}
set paths {}
set malformed 0
foreach row $rows {
  set fields [split $row \t]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - side type - slack endpoint startpoint
  if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack]} {
    incr malformed
    continue
  }
  set picoseconds [expr {$slack * 1000.0}]
  if {[string match "output *" $type]} {
    lappend paths [list $endpoint $side {} $endpoint $picoseconds]
  } elseif {[dict exists $inputs $startpoint]} {
    lappend paths [list $startpoint $side $startpoint $endpoint $picoseconds]
  }
}
if {$malformed || ![dict size $inputs] || ![llength $paths]} {
  puts "FAIL $label: $reference has $malformed unreadable slack rows, [dict size $inputs] input ports and [llength $paths] port paths"
  exit 1
}

# PLAIN SESSION
# Netlist, sign-off's parasitics and the libraries of one corner, with no
# database and no sign-off installation. Every message while the file is read
# counts, an unknown command or object among them.
set corners [dict create $corner [string toupper $corner]]
source flow/corners.tcl
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(CHECK_SPEF)
set ::read_error ""
with_output_to_variable messages [list catch [list read_sdc $handoff] ::read_error]
set problems [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
if {$::read_error ne ""} { lappend problems $::read_error }
foreach problem $problems {
  puts "FAIL $label: $problem"
}
if {[llength $problems]} { set failed 1 }

# PORT SLACKS
# Each sign-off path is timed again between the same pins, and a port's slack
# is the worst of its paths.
proc path_slack {side from to} {
  set options [list -path_delay $side -format end -digits 6 -to $to]
  if {$from ne ""} { lappend options -from $from }
  with_output_to_variable text [list report_checks {*}$options]
  if {[regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack]} { return $slack }
  return ""
}

proc keep_worst {table_name key slack} {
  upvar $table_name table
  if {![dict exists $table $key] || $slack < [dict get $table $key]} {
    dict set table $key $slack
  }
}

set ours {}
set theirs {}
set untimed 0
foreach path $paths {
  lassign $path port side from to slack
  set measured [path_slack $side $from $to]
  if {$measured eq ""} {
    if {$untimed < 10} { puts "FAIL $label: $side path from [expr {$from eq {} ? {any} : $from}] to $to is not timed" }
    incr untimed
    continue
  }
  keep_worst theirs [list $port $side] $slack
  keep_worst ours [list $port $side] $measured
}
if {$untimed} { set failed 1 }

foreach side {max min} check {setup hold} {
  set ports 0
  set worst 0.0
  set where "none"
  set over 0
  dict for {key value} $theirs {
    lassign $key port key_side
    if {$key_side ne $side || ![dict exists $ours $key]} continue
    incr ports
    set difference [expr {abs([dict get $ours $key] - $value)}]
    if {$difference > $worst} {
      set worst $difference
      set where $port
    }
    if {$difference > $limit} {
      if {$over < 10} {
        puts [format "FAIL %s %s: %s slack %.3f ps against sign-off's %.3f ps" $label $check $port [dict get $ours $key] $value]
      }
      incr over
    }
  }
  set bad [expr {$over > 0 || $ports == 0}]
  puts [format "%s %s %s: %d ports, largest difference to sign-off %.3f ps (%s), limit %.1f ps" \
    [expr {$bad ? "FAIL" : "PASS"}] $label $check $ports $worst $where $limit]
  if {$bad} { set failed 1 }
}
exit $failed
