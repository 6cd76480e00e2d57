# The Liberty model of one corner against flat timing of the routed block with
# its parasitics. Both are timed with the model's own constraints, less port
# delays and uncertainty, and every port's worst setup and hold slack must
# agree within the limit. The model carries no derates in its arcs, so the
# block-wide derates apply to it as they would at the top.
set limit 10.0                       ;# ps
set corner $::env(CHECK_CORNER)
set corners [dict create $corner [string toupper $corner]]
set work [file rootname $::env(CHECK_MODEL)]_check
set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "compare"}]
file mkdir $work

proc run_part {name} {
  set ::env(CHECK_PART) $name
  exec [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr
}

proc port_slacks {ports} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  set slacks {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $sources} continue
    dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

# CONSTRAINTS FOR BOTH SIDES
if {$part eq "prepare"} {
  read_db $::env(CHECK_DB)
  source flow/corners.tcl
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $work/written.sdc
  set flat [open $work/flat.sdc w]
  set model [open $work/model.sdc w]
  set port_clock {}
  set text [read [open $work/written.sdc]]
  regsub -all {\\\n\s*} $text " " text
  foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(.*)\}\]\s*$} $line -> direction clock ports]} {
      foreach port $ports { dict set port_clock $direction $port $clock }
      continue
    }
    if {[regexp {^set_clock_uncertainty|^set_driving_cell} $line]} continue
    # A bound that ignores clock latency has no form in a Liberty arc, which
    # always holds the latency, so the reset inputs are compared as plain
    # paths to their synchronizers.
    if {[regexp {^set_max_delay .*-ignore_clock_latency} $line]} continue
    puts $flat $line
    if {[regexp {get_pins|get_cells|get_lib_cells} $line]} continue
    puts $model $line
  }
  # An input bounded only by such a bound takes the clock of the registers
  # it reaches, so its arc is still compared.
  set sources [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set block [ord::get_db_block]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $port_clock input $name] || $name in $sources} continue
    set nets [list [[$block findBTerm $name] getNet]]
    for {set i 0} {$i < [llength $nets] && $i < 64 && ![dict exists $port_clock input $name]} {incr i} {
      foreach load [[lindex $nets $i] getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set inst [$load getInst]
        foreach iterm [$inst getITerms] {
          set pin [sta::db_to_sta_pin $iterm]
          if {[$iterm getIoType] eq "INPUT" && [get_property $pin is_clock]} {
            set clocks [get_property $pin clocks]
            if {[llength $clocks]} { dict set port_clock input $name [get_name [lindex $clocks 0]] }
          } elseif {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
        if {[dict exists $port_clock input $name]} break
      }
    }
  }
  foreach file [list $flat $model] {
    dict for {direction ports} $port_clock {
      dict for {port clock} $ports { puts $file "set_${direction}_delay 0 -clock $clock \[get_ports {$port}\]" }
    }
    close $file
  }

  # The model gets a top of one instance with the block's own ports.
  set wrapper [open $work/wrapper.v w]
  set ports [lmap port [[ord::get_db_block] getBTerms] { $port getName }]
  set buses {}
  foreach port $ports {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $port -> base bit
    set direction [string tolower [[[ord::get_db_block] findBTerm $port] getIoType]]
    if {$bit eq ""} { dict set buses $base [list $direction {}]; continue }
    set high [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit) : $bit}]
    dict set buses $base [list $direction $high]
  }
  puts $wrapper "module $::env(DESIGN_TOP)_view ([join [dict keys $buses] {, }]);"
  dict for {base info} $buses {
    lassign $info direction high
    puts $wrapper "  $direction [expr {$high eq {} ? {} : "\[$high:0\] "}]$base;"
  }
  puts $wrapper "  $::env(DESIGN_TOP) u_block ([join [lmap base [dict keys $buses] { string cat .$base ( $base ) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  exit
}

# FLAT TIMING
if {$part eq "flat"} {
  read_db $::env(CHECK_DB)
  source flow/corners.tcl
  read_sdc $work/flat.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
  set file [open $work/flat.txt w]
  puts $file [port_slacks [get_ports *]]
  close $file
  exit
}

# MODEL TIMING
if {$part eq "model"} {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $work/wrapper.v
  link_design $::env(DESIGN_TOP)_view
  read_sdc $work/model.sdc
  set file [open $work/model.txt w]
  puts $file [port_slacks [get_ports *]]
  close $file
  exit
}

# COMPARE
run_part prepare
run_part flat
run_part model
set flat [read [open $work/flat.txt]]
set model [read [open $work/model.txt]]
set failed 0
set compared 0
set worst 0.0
dict for {port slacks} $flat {
  if {![dict exists $model $port]} {
    puts "FAIL $port is missing from the model"
    set failed 1
    continue
  }
  foreach side {setup hold} flat_slack $slacks model_slack [dict get $model $port] {
    set flat_timed [string is double -strict $flat_slack]
    set model_timed [string is double -strict $model_slack]
    if {!$flat_timed && !$model_timed} continue
    if {$flat_timed != $model_timed} {
      puts "FAIL $port $side: flat $flat_slack, model $model_slack"
      set failed 1
      continue
    }
    if {abs($flat_slack) > 1e6 && abs($model_slack) > 1e6} continue
    set difference [expr {abs($flat_slack - $model_slack)}]
    set worst [expr {max($worst, $difference)}]
    incr compared
    if {$difference > $limit} {
      puts [format "FAIL %s %s: flat %.1f ps, model %.1f ps" $port $side $flat_slack $model_slack]
      set failed 1
    }
  }
}
if {$compared == 0} { set failed 1 }
puts [format "%s %s: %d port checks, largest difference %.1f ps, limit %.0f ps" \
  [expr {$failed ? "FAIL" : "PASS"}] $corner $compared $worst $limit]
exit $failed
