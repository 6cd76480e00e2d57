# The hand-off file names the reference registers that the committed file
# picks on the final layout at both corners, and keeps every value to 0.0001
# ps, so only rounding may separate the two. The committed budgets are whole
# picoseconds, so any changed constraint moves a slack by more than the limit.
set limit 0.5                        ;# ps
set handoff $::env(CHECK_HANDOFF_SDC)
set work [file rootname $handoff]_check
set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "compare"}]
file mkdir $work

# Worst setup and hold slack of the paths through each port, by corner, or
# none where no path through it is timed.
proc port_slacks {file scenes} {
  set slacks {}
  foreach port [get_ports *] {
    foreach scene $scenes {
      set pair {}
      foreach side {max min} {
        with_output_to_variable text {report_checks -through $port -scenes $scene -path_delay $side -format end -digits 6}
        lappend pair [expr {[regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack] ? $slack : "none"}]
      }
      dict set slacks [get_full_name $port] $scene $pair
    }
  }
  set output [open $file w]
  puts $output $slacks
  close $output
}

# FINAL DATABASE
if {$part eq "database"} {
  set corners {}
  foreach corner $::env(CHECK_CORNERS) {
    dict set corners $corner [string toupper $corner]
  }
  read_db $::env(CHECK_DB)
  source flow/corners.tcl
  set ::clock_tree_built 1
  read_spef $::env(CHECK_SPEF)
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  port_slacks $::env(CHECK_OUT) $::env(CHECK_CORNERS)
  exit
}

# PLAIN SESSION
# Netlist, parasitics and the libraries of one corner, as chip integration
# reads them, with no database and no layout views.
if {$part eq "plain"} {
  set corners [dict create $::env(CHECK_CORNERS) [string toupper $::env(CHECK_CORNERS)]]
  source flow/corners.tcl
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(DESIGN_TOP)
  read_spef $::env(CHECK_SPEF)
  puts "SDC READ BEGINS"
  if {[catch {read_sdc $handoff} message]} {
    puts "SDC READ FAILED $message"
  }
  puts "SDC READ ENDS"
  port_slacks $::env(CHECK_OUT) $::env(CHECK_CORNERS)
  exit
}

proc run_part {name corners sdc out} {
  set ::env(CHECK_PART) $name
  set ::env(CHECK_CORNERS) $corners
  set ::env(CHECK_SDC) $sdc
  set ::env(CHECK_OUT) $out
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set log [file rootname $out].log
  if {[catch {exec [info nameofexecutable] -threads $threads -exit [info script] > $log 2>@1}] || ![file exists $out]} {
    set file [open $log]
    foreach line [regexp -all -inline -line {^.*(?:ERROR|Error).*$} [read $file]] {
      puts "FAIL $name session ($corners) on $sdc: $line"
    }
    close $file
    puts "FAIL $name session ($corners) on $sdc ended early, see $log"
    exit 1
  }
  set file [open $out]
  set slacks [read $file]
  close $file
  return $slacks
}

# Prints FAIL lines when judged, and returns the ports, the slacks compared, the largest difference and where it is.
proc compare {label reference other corner judged} {
  set ports 0
  set compared 0
  set worst 0.0
  set where "no slack differs"
  set failures 0
  foreach port [lsort -unique [concat [dict keys $reference] [dict keys $other]]] {
    # The netlist has no supply ports, which are never timed.
    if {![dict exists $reference $port $corner] || ![dict exists $other $port $corner]} {
      set present [expr {[dict exists $reference $port $corner] ? $reference : $other}]
      if {[dict get $present $port $corner] eq {none none}} continue
      if {$judged} { puts "FAIL $label: $port is missing from one of the two" }
      incr failures
      continue
    }
    set timed 0
    foreach side {setup hold} old [dict get $reference $port $corner] new [dict get $other $port $corner] {
      if {($old eq "none") != ($new eq "none")} {
        if {$judged} { puts "FAIL $label: $port $side is timed in one only ($old against $new)" }
        incr failures
        continue
      }
      if {$old eq "none"} continue
      set timed 1
      incr compared
      set difference [expr {abs($old - $new)}]
      if {$difference > $worst} {
        set worst $difference
        set where "$port $side"
      }
      if {$difference > $::limit} {
        if {$judged && $failures < 20} { puts [format "FAIL %s: %s %s slack %.3f ps against %.3f ps" $label $port $side $old $new] }
        incr failures
      }
    }
    incr ports $timed
  }
  if {$compared == 0} { incr failures }
  return [list $failures $ports $compared $worst $where]
}

# FILE CONTENT
set failed 0
set file [open $handoff]
set text [read $file]
close $file
foreach line [split $text \n] {
  if {[regexp -nocase {signoff} $line] || [regexp {^\s*source\s} $line]} {
    puts "FAIL $handoff reads or names an installation: $line"
    set failed 1
  }
}

# COMPARE BY CORNER
set mode [file rootname [file tail $::env(CHECK_MODE_SDC)]]
set committed [run_part database {ss ff} $::env(CHECK_MODE_SDC) $work/committed.txt]
set delivered [run_part database {ss ff} $handoff $work/handoff.txt]
foreach corner {ss ff} {
  lassign [compare "$mode $corner" $committed $delivered $corner 1] failures ports compared worst where
  puts [format "%s %s %s: %d ports, %d slacks, hand-off against committed in the final database, largest difference %.3f ps (%s), limit %.1f ps" \
    [expr {$failures ? "FAIL" : "PASS"}] $mode $corner $ports $compared $worst $where $limit]
  set failed [expr {$failed || $failures}]

  # Every warning while the file is read counts, an unknown command or object among them.
  set alone [run_part database $corner $handoff $work/handoff_$corner.txt]
  set plain [run_part plain $corner $handoff $work/plain_$corner.txt]
  set file [open $work/plain_$corner.log]
  set log [read $file]
  close $file
  set reading [regexp {SDC READ BEGINS\n(.*)SDC READ ENDS} $log -> messages]
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Error|FAILED).*$} [expr {$reading ? $messages : $log}]]
  foreach problem $problems {
    puts "FAIL $mode $corner plain session: $problem"
  }
  lassign [compare "$mode $corner plain session" $alone $plain $corner 1] failures ports compared worst where
  set failures [expr {$failures + [llength $problems] + !$reading}]
  puts [format "%s %s %s plain session: netlist, SPEF and %s libraries, %d warnings while read, %d ports, largest difference to the final database at %s alone %.3f ps (%s)" \
    [expr {$failures ? "FAIL" : "PASS"}] $mode $corner [string toupper $corner] [llength $problems] $ports [string toupper $corner] $worst $where]
  set failed [expr {$failed || $failures}]

  # Sign-off reads the committed file at one corner a session, where it picks
  # that corner's own reference registers. The difference is reported, not judged.
  set signoff_view [run_part database $corner $::env(CHECK_MODE_SDC) $work/committed_$corner.txt]
  lassign [compare "$mode $corner" $signoff_view $alone $corner 0] failures ports compared worst where
  puts [format "INFO %s %s: against the committed file read at %s alone, largest difference %.3f ps (%s)" \
    $mode $corner [string toupper $corner] $worst $where]
}
exit $failed
