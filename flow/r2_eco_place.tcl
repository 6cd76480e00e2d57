set results $::env(FLOW_DIR)
set reports $::env(REPORT_DIR)
file mkdir $reports

read_db $::env(ECO_START)
source flow/settings/platform.tcl
source flow/corners.tcl
source $platform/setRC.tcl
set_dont_use $dont_use
source flow/settings/r2.tcl
source flow/repair.tcl
set ::clock_tree_built 1
read_mode $::env(FLOW_SDC)
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/eco.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}

# START
proc places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set places_before [places $block]
set pins_before [net_pins $block]
set start_insts [dict keys $places_before]
set start_status {}
foreach name $start_insts {
  dict set start_status $name [[$block findInst $name] getPlacementStatus]
}

# SPARES AT THE START
# A spare is used when an input other than its scan pins moved, or its output gained a load other than a scan input.
proc spare_use {inst} {
  set use {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || [[$load getMTerm] getName] eq "SI"} continue
        lappend use "$pin>[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    } elseif {$pin ni {SI SE CLK}} {
      lappend use "$pin=[$net getName]"
    }
  }
  return [lsort $use]
}
set spare_start {}
foreach name $start_insts {
  if {[string match spare_* $name]} { dict set spare_start $name [spare_use [$block findInst $name]] }
}

remove_fillers
global_route -start_incremental

# LOGIC PATCH
# A pin on a constant gets a tie cell of its own.
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "net $name is not in the database" }
  return $net
}
set ties 0
proc net_for {name} {
  if {$name ni {1'b0 1'b1}} { return [find_net $name] }
  set master [expr {$name eq "1'b1" ? $::tie_high : $::tie_low}]
  set tie [odb::dbInst_create $::block [$::db findMaster $master] r2_tie[incr ::ties]]
  set net [odb::dbNet_create $::block r2_tie_net$::ties]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  lappend ::new_insts $tie
  return $net
}
# Cells and nets that the release kept from repair (the spares that release 1.1 used, their tie nets) are freed for
# the edit and kept again after it.
proc attach {iterm net} {
  set inst [$iterm getInst]
  set kept_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set kept_nets {}
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend kept_nets $other
    }
  }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach other $kept_nets { $other setDoNotTouch 1 }
  $inst setDoNotTouch $kept_inst
}
set new_insts {}
set removed {}
set moved_pins 0
set patch [open $::env(ECO_PATCH)]
set lines [split [read $patch] \n]
close $patch
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line]
  switch [lindex $words 0] {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    cell {
      lassign $words - name master_name
      # The database keeps the brackets of a register's name escaped, as the netlist reader gave them.
      set name [string map [list {[} {\[} {]} {\]}] $name]
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "no master $master_name" }
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} { error "cannot create $name" }
      foreach connection [lrange $words 3 end] {
        lassign [split $connection =] pin net_name
        attach [$inst findITerm $pin] [net_for $net_name]
      }
      lappend new_insts $inst
    }
    connect {
      lassign $words - inst_name pin previous net_name
      set iterm [[$block findInst $inst_name] findITerm $pin]
      set present [$iterm getNet]
      if {$present eq "NULL" || [$present getName] ne $previous} { error "$inst_name/$pin is not on $previous" }
      attach $iterm [net_for $net_name]
      incr moved_pins
    }
    remove {
      lassign $words - name master_name
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} { error "no $master_name $name to remove" }
      lappend removed [list $name $master_name]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} { $net setDoNotTouch 0 }
      }
      odb::dbInst_destroy $inst
    }
    default {
      error "patch line not understood: $line"
    }
  }
}
# Nets that the removed cells leave without a pin go too.
set empty_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty_nets
  }
}
set new_flops [lmap inst $new_insts { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
say "patch: [llength $new_insts] cells added ([llength $new_flops] registers), [llength $removed] removed,\
  $moved_pins pins moved, $empty_nets empty nets removed"

# PLACEMENT
# Each new cell starts at the mean of the placed cells on its nets, a few times over so that chains of new cells
# settle between the cells they join, and is then legalized with every start cell locked.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc neighbour_mean {inst pin_limit} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $pin_limit} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $::new_set $neighbour] && ![dict exists $::placed_new $neighbour]} continue
      lassign [center $neighbour] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr count
    }
  }
  if {$count == 0} { return "" }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set new_set {}
foreach inst $new_insts { dict set new_set $inst 1 }
set placed_new {}
for {set pass 0} {$pass < $centroid_passes} {incr pass} {
  foreach inst $new_insts {
    # A net of many pins, such as a select or a reset, says little about where a cell belongs, unless the cell has
    # no other.
    set point [neighbour_mean $inst $centroid_net_pins]
    if {$point eq ""} { set point [neighbour_mean $inst 1000000] }
    if {$point eq ""} continue
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    dict set placed_new $inst 1
  }
}
set unplaced [lmap inst $new_insts { expr {[dict exists $placed_new $inst] ? [continue] : [$inst getName]} }]
if {[llength $unplaced]} { error "new cells with no placed neighbour: $unplaced" }

# Start cells stay firm from here until routing, so that neither legalization nor repair moves them.
proc start_firm {firm} {
  foreach name $::start_insts {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus [expr {$firm ? "FIRM" : [dict get $::start_status $name]}] }
  }
}
proc legalize {} {
  detailed_placement -max_displacement $::max_displacement
  say "legalized: [start_moved] start cells off their places"
}
start_firm 1
proc start_moved {} {
  set moved 0
  foreach name $::start_insts {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lindex [dict get $::places_before $name] 1]} { incr moved }
  }
  return $moved
}
legalize

# SCAN
# Each new register goes into a chain after the nearest flop of its clock port (clk or cfg_clk) that is followed in its
# chain by another, so no chain mixes the two clocks and the chain pins and the order around it stay. It takes that
# flop's scan enable net.
proc clock_port {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $inputs] != 1} { return "" }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}
proc scan_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set start_flops {}
foreach name $start_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} { lappend start_flops $inst }
}
set chained {}
foreach flop $new_flops {
  set clock [clock_port [[$flop findITerm CLK] getNet]]
  set best ""
  set best_distance inf
  foreach other [concat $start_flops $chained] {
    set gap [distance $flop $other]
    if {$gap >= $best_distance} continue
    if {[clock_port [[$other findITerm CLK] getNet]] ne $clock || [scan_successor $other] eq ""} continue
    set best $other
    set best_distance $gap
  }
  if {$best eq ""} { error "no chain neighbour for [$flop getName]" }
  set next [scan_successor $best]
  set link [[$best findITerm QN] getNet]
  attach $next [[$flop findITerm QN] getNet]
  attach [$flop findITerm SI] $link
  attach [$flop findITerm SE] [[$best findITerm SE] getNet]
  lappend chained $flop
  say [format "scan: %s after %s, before %s (%.1f um away, clock %s)" [$flop getName] [$best getName] \
    [[$next getInst] getName] [expr {$best_distance / double($dbu)}] $clock]
}

# CLOCK
# Each new register moves from the root net that its RTL names to the nearest leaf of that net's tree: a net under the
# root, through the tree's buffers only, that clocks registers already. A leaf of another root is never taken, so a
# register on clk stays off the leaves of a unit's gate beside it.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clocks_flops 1
      } elseif {[string match BUF* $master] || [string match CLKBUF* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend nets [$out getNet] }
        }
      }
    }
    if {$clocks_flops} { lappend leaves $net }
  }
  return $leaves
}
proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
  }
  return ""
}
set clock_roots {}
foreach flop $new_flops {
  dict set clock_roots $flop [[$flop findITerm CLK] getNet]
}
proc clock_leaves {label {report 1}} {
  foreach flop $::new_flops {
    set clock_pin [$flop findITerm CLK]
    set root [dict get $::clock_roots $flop]
    lassign [center $flop] fx fy
    set best ""
    set best_distance inf
    foreach leaf [tree_leaves $root] {
      set point [driver_center $leaf]
      if {$point eq ""} continue
      lassign $point lx ly
      set gap [expr {abs($fx - $lx) + abs($fy - $ly)}]
      if {$gap < $best_distance} {
        set best $leaf
        set best_distance $gap
      }
    }
    if {$best eq ""} { error "no clock leaf under [$root getName] for [$flop getName]" }
    if {[$clock_pin getNet] ne $best} { attach $clock_pin $best }
    if {$report} {
      say [format "clock %s: %s on %s under %s (driver %.1f um away)" $label [$flop getName] [$best getName] \
        [$root getName] [expr {$best_distance / double($::dbu)}]]
    }
  }
}
clock_leaves placed

# REPAIR
# Start cells are kept from repair, so setup is mended on new cells and hold by new buffers.
proc worst {side corner} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { error "no timed path at $corner" }
  set slack inf
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}
proc mode_timing {label} {
  foreach {mode sdc} [list shift $::env(SHIFT_SDC) func $::env(FLOW_SDC)] {
    read_mode $sdc
    say [format "%-14s %-5s setup at SS %7.1f ps, hold at FF %6.1f ps" $label $mode [worst max ss] [worst min ff]]
  }
}
estimate_parasitics -placement
mode_timing "placed"
foreach name $start_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}
source $::env(ECO_REPAIR_HOOK)
repair_timing -setup -setup_margin $setup_margin {*}$eco_repair_options
say "setup repaired: [start_moved] start cells off their places"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit {*}$eco_repair_options
read_mode $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit {*}$eco_repair_options
read_mode $::env(FLOW_SDC)
legalize

# Repair and legalization move new cells, so each new register takes the nearest leaf of its root again.
clock_leaves repaired

# A new register that stands far from every leaf driver of its root gets a copy of its leaf's driver beside it, on
# that driver's input net, and the new registers then take their nearest leaf again, copies included. The released
# sinks keep their load and the new ones a short wire. Release 1.8's patch put 21 new registers up to 69 um from one
# leaf driver, and 43 pins of that leaf missed sign-off's clock slew limit.
proc leaf_gap {flop} {
  set point [driver_center [[$flop findITerm CLK] getNet]]
  if {$point eq ""} { return 0 }
  lassign $point lx ly
  lassign [center $flop] fx fy
  return [expr {abs($fx - $lx) + abs($fy - $ly)}]
}
proc clock_copies {} {
  set copies {}
  set unhelped {}
  while {1} {
    set worst ""
    set worst_gap [expr {$::clock_copy_distance * $::dbu}]
    foreach flop $::new_flops {
      if {[dict exists $unhelped $flop]} continue
      set gap [leaf_gap $flop]
      if {$gap > $worst_gap} {
        set worst $flop
        set worst_gap $gap
      }
    }
    if {$worst eq "" || [llength $copies] >= [llength $::new_flops]} break
    set leaf [[$worst findITerm CLK] getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    # Only a tree buffer is copied; a register on a clock gate's own net stays where it is.
    set master [[$driver getMaster] getName]
    if {!([string match BUF* $master] || [string match CLKBUF* $master])} {
      dict set unhelped $worst 1
      continue
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    set count [expr {[llength $copies] + 1}]
    set copy [odb::dbInst_create $::block [$driver getMaster] r2_clkbuf$count]
    set net [odb::dbNet_create $::block r2_clknet$count]
    $net setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} {
        attach $iterm $input
      } elseif {[$iterm isOutputSignal]} {
        attach $iterm $net
      }
    }
    attach [$worst findITerm CLK] $net
    $copy setLocation {*}[center $worst]
    $copy setPlacementStatus PLACED
    lappend copies $copy
    lappend ::new_insts $copy
    clock_leaves copied 0
  }

  # Each copy moves to the mean of its registers; one left without a register goes.
  foreach copy $copies {
    set net [[$copy getFirstOutput] getNet]
    set x 0
    set y 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [center [$iterm getInst]] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr sinks
    }
    if {$sinks == 0} {
      set ::new_insts [lsearch -all -inline -not -exact $::new_insts $copy]
      odb::dbInst_destroy $copy
      odb::dbNet_destroy $net
      continue
    }
    $copy setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
    say [format "clock copy: %s of %s for %d new registers" [$copy getName] [[$copy getMaster] getName] $sinks]
  }
}
clock_copies
legalize
clock_leaves copied
mode_timing "repaired"

start_firm 0

# GLOBAL ROUTING
# Only the nets whose pins changed or moved lose their wires: the global router routes them again incrementally, and
# the route stage's detailed router then routes what has no wires.
set pins_after [net_pins $block]
set rerouted {}
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted $name
}
global_route -end_incremental
write_db $results/9_eco_place.odb
write_def $results/9_eco_place.def

set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results/9_eco_place.v

# START STATE
# The route stage compares its result with the start database: places, masters and the pins of every net.
set state [open $results/9_eco_start.tcl w]
puts $state [list set places_before $places_before]
puts $state [list set pins_before $pins_before]
puts $state [list set removed $removed]
puts $state [list set start_status $start_status]
close $state

# SPARES
set spares_used {}
foreach name [dict keys $spare_start] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend spares_used "$name removed"
  } elseif {[spare_use $inst] ne [dict get $spare_start $name]} {
    lappend spares_used "$name [spare_use $inst]"
  }
}
say "spares used: [llength $spares_used] of [dict size $spare_start]"
foreach line $spares_used { say "  $line" }
say "nets whose pins changed: [llength $rerouted]"
estimate_parasitics -global_routing
mode_timing "global route"
close $report
