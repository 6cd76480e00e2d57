# The Liberty model of one corner against flat timing of the routed block with
# the parasitics given, arc by arc: each input's setup and hold against each
# clock that captures it, each output's maximum and minimum clock-to-output
# from each clock that launches it. Both sides are timed with the same
# constraints, less port delays, uncertainty and driving cells, so the slack
# of an arc moves exactly as its value does. The model describes func; in
# shift only the scan ports are compared. The model carries no derates in its
# arcs, so the block-wide derates apply to it as they would at the top.
# Flat timing reads the layout from its DEF and the parasitics as sign-off
# does, in the timer that sign-off runs.
set limit 10.0                       ;# ps
set corner $::env(CHECK_CORNER)
set corners [dict create $corner [string toupper $corner]]
set work [file rootname $::env(CHECK_MODEL)]_check
set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "compare"}]
set modes [dict create func $::env(CHECK_SDC) shift $::env(CHECK_SHIFT_SDC)]
set shift_ports {scan_in* scan_out*}
file mkdir $work

# The model is timed in a plain timer session, which needs no technology.
proc run_part {name mode} {
  set ::env(CHECK_PART) $name
  set ::env(CHECK_MODE) $mode
  set timer [expr {$name eq "model" ? $::env(CHECK_MODEL_TIMER) : "[info nameofexecutable] -no_splash -exit"}]
  exec {*}$timer [info script] >@ stdout 2>@ stderr
}

# The platform's scripts set globals, so the layout is read at the top level.
proc read_layout {} {
  uplevel #0 {
    source flow/settings/platform.tcl
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    foreach macro $macro_masters {
      read_lef $platform_dir/lef/$macro.lef
    }
    source flow/corners.tcl
    read_def $::env(CHECK_DEF)
  }
}

# Names in sign-off's extraction hold the hierarchy separator as a plain
# character, so the file's own divider is set while it is read.
proc read_parasitics {spef} {
  set file [open $spef]
  while {[gets $file line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $file
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# Worst slack of every arc: input, capturing clock, setup or hold; clock, output, max or min.
proc arc_slacks {inputs outputs} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  set slacks {}
  foreach port $inputs {
    set name [get_full_name $port]
    if {$name in $sources} continue
    foreach {delay side} {max setup min hold} {
      foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        if {$clock eq ""} continue
        set key [list $name $side [get_name $clock]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} { dict set slacks $key $slack }
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      foreach {delay side} {max max_clock_to_output min min_clock_to_output} {
        foreach path [find_timing_paths -from $clock -to $port -path_delay $delay -group_path_count 1] {
          set key [list $name $side [get_name $clock]]
          set slack [get_property $path slack]
          if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} { dict set slacks $key $slack }
        }
      }
    }
  }
  return $slacks
}

# In shift only the scan ports are timed.
proc write_slacks {file_name mode} {
  set inputs [all_inputs]
  set outputs [all_outputs]
  if {$mode eq "shift"} {
    set inputs [get_ports scan_in*]
    set outputs [get_ports scan_out*]
  }
  set file [open $file_name w]
  dict for {key slack} [arc_slacks $inputs $outputs] { puts $file [list {*}$key $slack] }
  close $file
}

# CONSTRAINTS FOR BOTH SIDES
if {$part eq "prepare"} {
  set mode $::env(CHECK_MODE)
  file mkdir $work/$mode
  read_layout
  set ::clock_tree_built 1
  read_sdc [dict get $modes $mode]
  set_propagated_clock [all_clocks]
  write_sdc $work/$mode/written.sdc
  set flat [open $work/$mode/flat.sdc w]
  set model [open $work/$mode/model.sdc w]
  set port_clock {}
  set text [read [open $work/$mode/written.sdc]]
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
  # it reaches, so its arcs are still compared.
  set sources [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $port_clock input $name] || $name in $sources} continue
    set nets [get_nets $name]
    for {set i 0} {$i < [llength $nets] && $i < 64 && ![dict exists $port_clock input $name]} {incr i} {
      foreach load [get_pins -of_objects [lindex $nets $i] -filter "direction==input"] {
        foreach pin [get_pins -of_objects [get_cells -of_objects $load]] {
          set direction [get_property $pin direction]
          if {$direction eq "input" && [get_property $pin is_clock]} {
            set clocks [get_property $pin clocks]
            if {[llength $clocks]} { dict set port_clock input $name [get_name [lindex $clocks 0]] }
          } elseif {$direction eq "output" && [llength [get_nets -quiet -of_objects $pin]]} {
            lappend nets [get_nets -of_objects $pin]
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
  set block [ord::get_db_block]
  set ports [lmap port [$block getBTerms] { $port getName }]
  set buses {}
  foreach port $ports {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $port -> base bit
    set direction [string tolower [[$block findBTerm $port] getIoType]]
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
  set mode $::env(CHECK_MODE)
  read_layout
  read_parasitics $::env(CHECK_SPEF)
  read_sdc $work/$mode/flat.sdc
  set_propagated_clock [all_clocks]
  write_slacks $work/$mode/flat.txt $mode
  exit
}

# MODEL TIMING
if {$part eq "model"} {
  set mode $::env(CHECK_MODE)
  read_liberty $::env(CHECK_MODEL)
  read_verilog $work/wrapper.v
  link_design $::env(DESIGN_TOP)_view
  read_sdc $work/$mode/model.sdc
  write_slacks $work/$mode/model.txt $mode
  exit
}

# COMPARE
foreach mode [dict keys $modes] {
  run_part prepare $mode
  run_part flat $mode
  run_part model $mode
}

proc read_slacks {file_name} {
  set slacks {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
      error "unreadable line in $file_name: $line"
    }
    dict set slacks [lrange $line 0 2] [lindex $line 3]
  }
  close $file
  return $slacks
}

set failed 0
set worst {0.0 - - - -}
set table [open $work/arcs.tsv w]
puts $table [join {mode port arc clock flat_ps model_ps difference_ps} \t]
dict for {mode sdc} $modes {
  set flat [read_slacks $work/$mode/flat.txt]
  set model [read_slacks $work/$mode/model.txt]
  set compared 0
  foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
    lassign $key port arc clock
    if {$mode eq "shift" && ![string match "scan_*" $port]} {
      puts "FAIL $mode $port $arc $clock: not a scan port"
      set failed 1
      continue
    }
    set in_flat [dict exists $flat $key]
    set in_model [dict exists $model $key]
    set flat_slack [expr {$in_flat ? [dict get $flat $key] : "none"}]
    set model_slack [expr {$in_model ? [dict get $model $key] : "none"}]
    if {!$in_flat || !$in_model} {
      puts "FAIL $mode $port $arc $clock: flat $flat_slack, model $model_slack"
      set failed 1
      continue
    }
    if {abs($flat_slack) > 1e6 && abs($model_slack) > 1e6} continue
    set difference [expr {abs($flat_slack - $model_slack)}]
    puts $table [join [list $mode $port $arc $clock [format %.2f $flat_slack] [format %.2f $model_slack] \
      [format %.2f $difference]] \t]
    incr compared
    if {$difference > [lindex $worst 0]} { set worst [list $difference $mode $port $arc $clock] }
    if {$difference > $limit} {
      puts [format "FAIL %s %s %s %s: flat %.1f ps, model %.1f ps" $mode $port $arc $clock $flat_slack $model_slack]
      set failed 1
    }
  }
  puts [format "%s: %d arcs compared" $mode $compared]
  dict set counts $mode $compared
  if {$compared == 0} { set failed 1 }
}
close $table
lassign $worst difference mode port arc clock
puts [format "%s %s: %d arcs (func %d, shift %d), largest difference %.1f ps at %s %s %s (%s), limit %.0f ps" \
  [expr {$failed ? "FAIL" : "PASS"}] $corner [tcl::mathop::+ {*}[dict values $counts]] [dict get $counts func] \
  [dict get $counts shift] $difference $port $arc $clock $mode $limit]
exit $failed
