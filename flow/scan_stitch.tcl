source flow/settings/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A product may cut its chains on legal places, because legalization can carry a flop in a channel between SRAMs
# across a cut, further than check-floorplan allows.
if {$scan_cut_legal} {
  detailed_placement
}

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
# Chain 0 takes every cfg_clk flop. The clk units are cut along x into slices of equal flop count, one for each chain.
set core_units {}
set core_flops 0
set members_of {}
foreach unit $units {
  lassign $unit x y members
  set clock [dict get $domain [lindex $members 0]]
  if {$clock eq $config_clock_port} {
    dict lappend members_of 0 $unit
  } elseif {$clock eq $core_clock_port} {
    lappend core_units $unit
    incr core_flops [llength $members]
  } else {
    error "scan stitch: [[lindex $members 0] getName] has no clock from $config_clock_port or $core_clock_port"
  }
}
set core_chains [expr {$scan_chains - 1}]
set chain 1
set taken 0
foreach unit [lsort -real -index 0 $core_units] {
  if {$chain < $core_chains && $taken >= $chain * $core_flops / double($core_chains)} { incr chain }
  dict lappend members_of $chain $unit
  incr taken [llength [lindex $unit 2]]
}

# SCAN PINS
# Each pair moves over the median x of its chain's flops, on an M5 track that no other south pin takes, and at least
# the scan pin gap east of the pair before it. A product on the released footprint gives the pins' offsets in
# scan_pin_x instead: each pair stands there, and its chain's slice of equal flop count is stitched to it.
proc on_track {x} { expr {0.012 + ceil(($x - 0.012) / 0.048 - 1e-6) * 0.048} }
proc pin_center {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set south_x {}
foreach bterm [$block getBTerms] {
  if {[string match cfg_s_* [$bterm getName]]} { lappend south_x [pin_center [$bterm getName]] }
}
set pin_x [dict create 0 [pin_center {scan_in[0]}]]
set least [expr {[dict get $pin_x 0] + $scan_pin_gap}]
for {set chain 1} {$chain <= $core_chains} {incr chain} {
  if {[llength $scan_pin_x]} {
    set x [dict get $scan_pin_x $chain]
    if {abs([on_track $x] - $x) > 1e-6} { error "scan stitch: scan pin x $x of chain $chain is off the M5 tracks" }
  } else {
    set xs [lsort -real [lmap unit [dict get $members_of $chain] { lindex $unit 0 }]]
    set x [on_track [expr {max([lindex $xs [expr {[llength $xs] / 2}]], $least)}]]
    while {[llength [lmap other $south_x { expr {abs($other - $x) < 0.09 ? $other : [continue]} }]]} {
      set x [expr {$x + 0.048}]
    }
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer $side_layers_v -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $side_layers_v -location [list $x [expr {$die_height - $pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  dict set pin_x $chain [pin_center "scan_in\[$chain\]"]
  set least [expr {[dict get $pin_x $chain] + $scan_pin_gap}]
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
  set xs [lsort -real [lmap unit [dict get $members_of $chain] { lindex $unit 0 }]]
  puts $scan_report [format "chain %d  %5d flops  x %7.2f to %7.2f  pin x %.3f  first %s  last %s" $chain \
    [llength $order] [lindex $xs 0] [lindex $xs end] [dict get $pin_x $chain] [[lindex $order 0] getName] \
    [[lindex $order end] getName]]
}
puts $scan_report "synchronizer stages kept together: [dict size $follower]"
close $scan_report
