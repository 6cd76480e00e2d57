source flow/settings/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAIN OF EACH SCAN FLOP
# The clock pin is traced back through buffers, inverters and clock gates to its port.
proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc clock_port {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[single_input $inst] ne ""} {
      set net [[single_input $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set domain $inst [clock_port [[$inst findITerm CLK] getNet]]
  }
}

# SYNCHRONIZER STAGES
# A flop with an asynchronous input or a flop of the other clock in its data cone, whose output feeds only the data pin
# of one flop of its own clock (through a reset gate, say), is a synchronizer stage. That flop follows it in the chain, so no chain ends on a first
# stage and the stage feeds nothing else.
proc next_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 3} {incr depth} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return "" }
    set load [lindex $loads 0]
    set cell [$load getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $cell : ""}]
    }
    set outputs [lmap iterm [$cell getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $outputs] != 1} { return "" }
    set net [[lindex $outputs 0] getNet]
  }
  return ""
}
proc foreign_source {inst} {
  set clock [dict get $::domain $inst]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::asynchronous_inputs} { return 1 }
      }
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set source [$driver getInst]
      if {[string match SDFH* [[$source getMaster] getName]]} {
        if {[dict get $::domain $source] ne $clock} { return 1 }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} { lappend next_nets [$iterm getNet] }
      }
    }
    set nets [lrange $next_nets 0 63]
  }
  return 0
}
set follower {}
set followed {}
foreach inst $flops {
  set next [next_flop $inst]
  if {$next eq "" || [dict get $domain $next] ne [dict get $domain $inst] || ![foreign_source $inst]} continue
  dict set follower $inst $next
  dict set followed $next 1
}

# CHAIN MEMBERS
# Each unit is a flop with its synchronizer successors, placed where its last flop stands.
proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}
set units {}
foreach inst $flops {
  if {[dict exists $followed $inst]} continue
  set members [list $inst]
  while {[dict exists $follower [lindex $members end]]} {
    lappend members [dict get $follower [lindex $members end]]
  }
  lappend units [concat [location [lindex $members end]] [list $members]]
}

# SLICES
# Chain 0 takes every cfg_clk flop. The clk flops go to the chain whose scan pins lie nearest in x, so each chain keeps
# to the vertical slice around its own pins.
set pin_x {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  dict set pin_x $chain [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set members_of {}
foreach unit $units {
  lassign $unit x y members
  set clock [dict get $domain [lindex $members 0]]
  if {$clock eq $config_clock_port} {
    dict lappend members_of 0 $unit
  } elseif {$clock eq $core_clock_port} {
    set best 1
    for {set chain 2} {$chain < $scan_chains} {incr chain} {
      if {abs($x - [dict get $pin_x $chain]) < abs($x - [dict get $pin_x $best])} { set best $chain }
    }
    dict lappend members_of $best $unit
  } else {
    error "scan stitch: [[lindex $members 0] getName] has no clock from $config_clock_port or $core_clock_port"
  }
}

# STITCH
# Each chain climbs from its south pin in strips, alternating direction, and leaves at its north twin.
set scan_report [open $::env(REPORT_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order {}
  set strips {}
  foreach unit [expr {[dict exists $members_of $chain] ? [dict get $members_of $chain] : {}}] {
    dict lappend strips [expr {int([lindex $unit 1] / $strip_height)}] $unit
  }
  foreach strip [lsort -integer [dict keys $strips]] {
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach unit [lsort -real -index 0 $direction [dict get $strips $strip]] {
      lappend order {*}[lindex $unit 2]
    }
  }
  if {![llength $order]} {
    error "scan stitch: chain $chain has no flops"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old_net ne "NULL" && $old_net ne $net} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} { odb::dbNet_destroy $old_net }
  }
  puts $scan_report [format "chain %d  %5d flops  pin x %.3f  first %s  last %s" $chain [llength $order] \
    [dict get $pin_x $chain] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts $scan_report "synchronizer stages kept together: [dict size $follower]"
close $scan_report
