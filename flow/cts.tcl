set results $::env(FLOW_DIR)
set sdc $::env(FLOW_SDC)

read_db $results/3_place.odb
source flow/settings/platform.tcl
source flow/corners.tcl
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
source flow/settings/cts.tcl
source flow/repair.tcl
if {$signoff_correlation} {
  source $::env(SIGNOFF_TIMING_HOOK)
}
set block [ord::get_db_block]

# CLOCK GATES AT THEIR UNIT
# Each gate moves to the centroid of the cells that its gated clock reaches,
# so that its subtree starts in the middle of the unit.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [$gated getITerms] {
    if {[$load isOutputSignal]} continue
    lassign [[$load getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# SRAM CLOCK PINS
# The SRAM clock pins leave the net before the tree is built and join a leaf
# of the register tree afterwards. Left on, they make a macro branch that the
# builder balances apart from the flops.
# With sram_pin_gates, a pin driven by a clock gate of its own is aimed
# through that gate, and both gates of a macro are fed from one net.
set sram_clock_pins {}
set sram_pin_gate {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    set driver [$net getFirstOutput]
    if {$sram_pin_gates && $driver ne "NULL" && [llength [$net getITerms]] == 2
        && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      dict set sram_pin_gate $iterm [list $gate $net]
      set name [[[$gate findITerm CLK] getNet] getName]
    }
    lappend sram_clock_pins [list $iterm $name]
    $iterm disconnect
  }
}

# BUILD THE TREES
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter \
  -apply_ndr none

proc is_tree_cell {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

# Nets below a clock net through buffers and inverters, the net itself included.
proc tree_nets {net} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach load [[lindex $found $i] getITerms] {
      if {![$load isInputSignal] && [$load getIoType] ne "INPUT"} continue
      set inst [$load getInst]
      if {![is_tree_cell $inst]} continue
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend found [$out getNet] }
      }
    }
  }
  return $found
}

# A leaf net drives register clock pins. Clock gates are not leaves, because
# the tree reaches them early.
foreach register [all_registers -edge_triggered] {
  set registers([get_full_name $register]) 1
}

proc drives_sinks {net} {
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT" || [[[$load getInst] getMaster] isBlock]} continue
    if {[info exists ::registers([string map {\\ {}} [[$load getInst] getName]])]} { return 1 }
  }
  return 0
}

# Each SRAM clock pin gets a buffer of its own beside it, fed from a net of
# the SRAM's branch above the leaves. An SRAM clock pin takes 25 fF (the SRAM
# library counts in pF), as much as fifty flop clock pins, so one leaf-sized
# buffer on both pins of an SRAM lags the leaves around it. Every feed is tried
# with each SRAM buffer size, beside the SRAM and beside the feed's driver, and
# the try that brings the pins closest to the mean arrival at the registers of
# the nearest leaves is kept. That mean is read again in every try, because the
# buffers load the feed.
proc late_arrival {pin {corner ss}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text match late]} { return "" }
  return $late
}

proc largest_slew {pin} {
  with_output_to_variable text {report_slews -scenes ss -digits 3 $pin}
  return [tcl::mathfunc::max {*}[regexp -all -inline {[0-9]+\.[0-9]+} $text]]
}

# A try whose slew at the pins passes sram_max_slew has a long wire into the
# pins, whose delay changes too much once it is routed, so it is refused.
proc sram_error {pins neighbours} {
  estimate_parasitics -placement
  set sum 0.0
  foreach pin $neighbours { set sum [expr {$sum + [late_arrival $pin]}] }
  set target [expr {$sum / [llength $neighbours]}]
  set error 0.0
  foreach pin $pins {
    if {[largest_slew $pin] > $::sram_max_slew} { return "" }
    set error [expr {max($error, abs([late_arrival $pin] - $target))}]
  }
  return $error
}

proc drives_macro {net} {
  foreach load [$net getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

proc move_sram_pins {inputs movers feed places} {
  foreach input $inputs mover $movers place $places {
    $input disconnect
    $input connect $feed
    foreach inst $mover at $place { $inst setLocation {*}$at }
  }
}

set sram_pins_by_net {}
foreach entry $sram_clock_pins {
  lassign $entry iterm name
  dict lappend sram_pins_by_net [list [$iterm getInst] $name] $iterm
}
set microns [$block getDbUnitsPerMicron]
estimate_parasitics -placement
dict for {key iterms} $sram_pins_by_net {
  lassign $key sram name
  set box [[lindex $iterms 0] getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaves {}
  set feeds {}
  foreach net [tree_nets [$block findNet $name]] {
    if {[drives_macro $net]} continue
    if {![drives_sinks $net]} {
      lappend feeds $net
      continue
    }
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] ne "OUTPUT" || ![is_tree_cell [$candidate getInst]]} continue
      lassign [[$candidate getInst] getLocation] x y
      lappend leaves [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$candidate getInst] $net]
    }
  }
  if {![llength $leaves] || ![llength $feeds]} {
    foreach iterm $iterms { $iterm connect [$block findNet $name] }
    puts "[$sram getName] keeps its clock net $name, which has no buffered branch"
    continue
  }
  set leaves [lrange [lsort -real -index 0 $leaves] 0 [expr {$sram_leaf_choices - 1}]]

  set neighbours {}
  foreach entry $leaves {
    foreach load [[lindex $entry 2] getITerms] {
      if {[$load getIoType] ne "INPUT" || [[[$load getInst] getMaster] isBlock]} continue
      set pin [get_pins [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]]
      if {[late_arrival $pin] ne ""} { lappend neighbours $pin }
    }
  }

  set pins {}
  set buffers {}
  set location [list [expr {($pin_x - 2 * $microns) / double($microns)}] [expr {$pin_y / double($microns)}]]
  # The tries move each pin's input (its buffer's, or its gate's clock) to
  # a feed, and its buffer and gate beside the SRAM or the feed's driver.
  set inputs {}
  set movers {}
  foreach iterm $iterms {
    if {[dict exists $sram_pin_gate $iterm]} {
      lassign [dict get $sram_pin_gate $iterm] gate gated_net
      $iterm connect $gated_net
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect [lindex $feeds 0]
      $gate setLocation {*}[lmap value $location {expr {round($value * $microns)}}]
    } else {
      $iterm connect [lindex $feeds 0]
      set gate ""
    }
    set pin [string map {\\ {}} [$sram getName]]/[[$iterm getMTerm] getName]
    lappend pins $pin
    set buffer [insert_buffer -buffer_cell [lindex $sram_clock_buffers 0] -load_pins [list $pin] -location $location \
      -buffer_name clkbuf_sram -net_name clknet_sram]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend buffers $buffer
    lappend inputs [expr {$gate eq "" ? [$buffer findITerm A] : [$gate findITerm CLK]}]
    lappend movers [concat $buffer $gate]
  }

  # The keep-out in front of the pins pushes the buffers west, so their spots
  # beside the SRAM are taken after legalizing.
  detailed_placement
  set beside [lmap mover $movers {lmap inst $mover {$inst getLocation}}]
  set spots {}
  foreach feed $feeds {
    lappend spots [list $feed $beside]
    set driver [$feed getFirstOutput]
    if {$driver ne "NULL"} {
      set at [[$driver getInst] getLocation]
      lappend spots [list $feed [lmap mover $movers {lrepeat [llength $mover] $at}]]
    }
  }

  set best ""
  foreach spot $spots {
    lassign $spot feed places
    move_sram_pins $inputs $movers $feed $places
    foreach cell $sram_clock_buffers {
      foreach buffer $buffers { $buffer swapMaster [[ord::get_db] findMaster $cell] }
      set error [sram_error $pins $neighbours]
      if {$error eq ""} continue
      if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $feed $places $cell] }
    }
  }
  if {$best eq ""} {
    error "[$sram getName]: no feed keeps the slew at its clock pins within $sram_max_slew ps"
  }
  lassign $best error feed places cell
  foreach input $inputs mover $movers place $places {
    $input disconnect
    $input connect $feed
    foreach inst $mover at $place { $inst setLocation {*}$at }
    [lindex $mover 0] swapMaster [[ord::get_db] findMaster $cell]
  }
  puts [format "%s clocked from %s by %s, best of %d tries, %.1f ps from its neighbours" [$sram getName] \
    [$feed getName] $cell [expr {[llength $spots] * [llength $sram_clock_buffers]}] $error]
}

# SMALL TREES
# A clock with only a few registers can come out of the builder with no
# buffer at all, and a bare port net then fails the clock checks.
foreach clock [all_clocks] {
  foreach source [get_ports -quiet [get_property $clock sources]] {
    set net [$block findNet [get_full_name $source]]
    set loads 0
    set buffered 0
    foreach load [$net getITerms] {
      incr loads
      if {[is_tree_cell [$load getInst]]} { set buffered 1 }
    }
    if {$loads > 0 && !$buffered} {
      insert_buffer -net [$net getName] -buffer_cell $clock_small_tree_buffer \
        -buffer_name [$net getName]_root -net_name [$net getName]_tree
    }
  }
}

# TRUNK RULE
create_ndr -name $clock_trunk_rule -width $clock_trunk_width -spacing $clock_trunk_spacing
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [drives_sinks $net]} continue
  assign_ndr -ndr $clock_trunk_rule -net [$net getName]
  incr trunks
}
puts "$trunks trunk nets on $clock_trunk_rule"
detailed_placement

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_mode $sdc
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# SETUP AND HOLD AT BOTH CORNERS
repair_modes $setup_margin $hold_margin $hold_buffer_limit
source flow/slvt_limit.tcl
detailed_placement
check_placement

report_modes
report_clock_skew

# CLOCK ARRIVALS
# Late arrivals with estimated wires at both corners: the range over the flops
# of each clock, and every SRAM clock pin.
foreach clock [all_clocks] {
  foreach corner [dict keys $corners] {
    set times {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
      set arrival [late_arrival $pin $corner]
      if {$arrival ne ""} { lappend times [list $arrival [get_full_name $pin]] }
    }
    set times [lsort -real -index 0 $times]
    puts [format "%s %s: %d flops from %.1f to %.1f ps, earliest %s, latest %s" [get_name $clock] $corner \
      [llength $times] [lindex $times 0 0] [lindex $times end 0] [lindex $times 0 1] [lindex $times end 1]]
  }
}
foreach entry $sram_clock_pins {
  set iterm [lindex $entry 0]
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  puts [format "%s: ss %.1f ps, ff %.1f ps" [get_full_name $pin] [late_arrival $pin ss] [late_arrival $pin ff]]
}
write_db $results/4_cts.odb
