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
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clock_pins [list $iterm [$net getName]]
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

# Each SRAM gets a leaf buffer of its own beside its clock pins, fed from the
# parent net of one of the nearest leaf buffers of its branch. Hanging the pins
# on a leaf net overloads that leaf. Of those parents, the one that brings the
# SRAM closest to the arrival at its neighbours' registers is kept.
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text match late]} { return "" }
  return $late
}

set sram_pins_by_net {}
foreach entry $sram_clock_pins {
  lassign $entry iterm name
  dict lappend sram_pins_by_net [list [$iterm getInst] $name] $iterm
}
set microns [$block getDbUnitsPerMicron]
dict for {key iterms} $sram_pins_by_net {
  lassign $key sram name
  set box [[lindex $iterms 0] getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaves {}
  foreach net [tree_nets [$block findNet $name]] {
    if {![drives_sinks $net]} continue
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] ne "OUTPUT" || ![is_tree_cell [$candidate getInst]]} continue
      lassign [[$candidate getInst] getLocation] x y
      lappend leaves [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$candidate getInst] $net]
    }
  }
  if {![llength $leaves]} {
    foreach iterm $iterms { $iterm connect [$block findNet $name] }
    puts "[$sram getName] keeps its clock net $name, which has no leaf buffer"
    continue
  }
  set leaves [lrange [lsort -real -index 0 $leaves] 0 [expr {$sram_leaf_choices - 1}]]

  set targets {}
  foreach entry $leaves {
    foreach load [[lindex $entry 2] getITerms] {
      if {[$load getIoType] ne "INPUT" || [[[$load getInst] getMaster] isBlock]} continue
      set arrival [late_arrival [get_pins [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]]]
      if {$arrival ne ""} { lappend targets $arrival }
    }
  }
  set target [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]

  set leaf [lindex $leaves 0 1]
  set parent [[$leaf findITerm A] getNet]
  set pins {}
  foreach iterm $iterms {
    $iterm connect $parent
    lappend pins [string map {\\ {}} [$sram getName]]/[[$iterm getMTerm] getName]
  }
  set location [list [expr {($pin_x - 2 * $microns) / double($microns)}] [expr {$pin_y / double($microns)}]]
  set buffer [insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins $pins -location $location \
    -buffer_name clkbuf_sram -net_name clknet_sram]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]

  # Parents of the nearest leaves and one level above them.
  set feeds {}
  foreach entry $leaves {
    set parent [[[lindex $entry 1] findITerm A] getNet]
    if {$parent ni $feeds} { lappend feeds $parent }
    set driver [$parent getFirstOutput]
    if {$driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
      set upper [$driver getInst]
      set grandparent [[$upper findITerm A] getNet]
      if {$grandparent ni $feeds} { lappend feeds $grandparent }
    }
  }

  # Each feed is tried with the buffer beside the SRAM and beside the feed's
  # own driver, and the best of them then with every clock buffer size. A
  # buffer beside a clock gate takes the long wire off the gate's weak output.
  set buffer_inst [$input getInst]
  set tries {}
  foreach parent $feeds {
    lappend tries [list $parent [expr {$pin_x - 2 * $microns}] $pin_y]
    set driver [$parent getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      lappend tries [list $parent $x $y]
    }
  }
  set best ""
  foreach try $tries {
    lassign $try parent x y
    $input disconnect
    $input connect $parent
    $buffer_inst setLocation $x $y
    estimate_parasitics -placement
    set error [expr {abs([late_arrival [lindex $pins 0]] - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error {*}$try] }
  }
  lassign $best error parent x y
  $input disconnect
  $input connect $parent
  $buffer_inst setLocation $x $y
  set best_master [$buffer_inst getMaster]
  foreach name $clock_buffers {
    $buffer_inst swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    set try_error [expr {abs([late_arrival [lindex $pins 0]] - $target)}]
    if {$try_error < $error} {
      set error $try_error
      set best_master [$buffer_inst getMaster]
    }
  }
  $buffer_inst swapMaster $best_master
  puts [format "%s clocked from %s by %s, %.1f ps from its neighbours" [$sram getName] [$parent getName] \
    [$best_master getName] $error]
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
write_db $results/4_cts.odb
