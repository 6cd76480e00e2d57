# Metal-only patch of the routed release 1.0 database: the 1.1 function on spare cells that are already placed. No
# cell is added, removed, resized or moved; only the nets whose pins change are routed again.
set results $::env(FLOW_DIR)
set base $::env(PATCH_BASE)
set stage $::env(PATCH_STAGE)

read_db $results/$base.odb
source flow/settings/platform.tcl
source flow/corners.tcl
source $platform/setRC.tcl
source flow/settings/patch.tcl
source flow/repair.tcl
source flow/extraction.tcl
if {$signoff_correlation} {
  source $::env(SIGNOFF_TIMING_HOOK)
}
set ::clock_tree_built 1
read_mode $::env(FLOW_SDC)
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_DIR)/patch.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}

# TIMING OF BOTH MODES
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
  set lines {}
  foreach {mode sdc} [list shift $::env(SHIFT_SDC) func $::env(FLOW_SDC)] {
    read_mode $sdc
    lappend lines [format "%-7s %-5s setup at SS %7.1f ps, hold at FF %6.1f ps" $label $mode [worst max ss] [worst min ff]]
  }
  return $lines
}
if {$signoff_correlation} {
  extract_as_signoff $results/${stage}_before
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults -for_timing
}
set timing_before [mode_timing before]

# PLACES AND PINS BEFORE THE PATCH
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}
proc places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set pins_before [net_pins $block]
set places_before [places $block]

# SPARE CELLS
# A spare is free while every input but the scan pins is on a tie net.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set term [$iterm getMTerm]
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$term getName] in {SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} { return 0 }
  }
  return 1
}
proc centroid {points} {
  if {[llength $points] == 0} { error "no point to place a gate by" }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc free_spares {master} {
  global block
  set spares {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\d+_\d+$} [$inst getName]] && [[$inst getMaster] getName] eq $master && [is_free $inst]} {
      lappend spares $inst
    }
  }
  return $spares
}
proc distance {inst point} {
  lassign [center $inst] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}
# The spares of one master for a list of gates (role and point each), least total distance first. The search runs
# over the six nearest spares of each gate, which holds the best choice for the few gates of a patch.
proc assign_spares {master gates} {
  set spares [free_spares $master]
  if {[llength $spares] < [llength $gates]} { error "[llength $gates] gates need $master, [llength $spares] are free" }
  set options {}
  foreach {role point} $gates {
    set ranked [lsort -real -index 1 [lmap inst $spares { list $inst [distance $inst $point] }]]
    lappend options [lrange $ranked 0 5]
  }
  set ::best_cost inf
  set ::best_choice {}
  search_spares $options 0 {} 0
  set result {}
  foreach {role point} $gates inst $::best_choice {
    dict set result $role $inst
  }
  return $result
}
proc search_spares {options index chosen cost} {
  if {$cost >= $::best_cost} return
  if {$index == [llength $options]} {
    set ::best_cost $cost
    set ::best_choice $chosen
    return
  }
  foreach option [lindex $options $index] {
    lassign $option inst distance
    if {$inst in $chosen} continue
    search_spares $options [expr {$index + 1}] [concat $chosen [list $inst]] [expr {$cost + $distance}]
  }
}
proc driver_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend points [center [$iterm getInst]] }
  }
  return $points
}
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "net $name is not in the base database" }
  return $net
}
proc get_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}
# A spare's tie net is kept from repair: it is freed for the edit and kept again afterwards.
set kept_nets {}
proc attach {inst pin net} {
  global kept_nets
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set present [$iterm getNet]
  if {$present ne "NULL"} {
    if {[$present isDoNotTouch]} {
      $present setDoNotTouch 0
      lappend kept_nets $present
    }
    $iterm disconnect
  }
  $iterm connect $net
}

# The global router follows the edits from here, so that it routes again only the nets they touch.
global_route -start_incremental
set chosen {}

# HALT flop: the free spare flop nearest the RMODE flop. It keeps its clock, scan enable and scan chain.
set near [$block findInst $patch_flop_near]
if {$near eq "NULL"} { error "instance $patch_flop_near is not in the base database" }
set flop [dict get [assign_spares SDFHx1_ASAP7_75t_R [list halt_flop [center $near]]] halt_flop]
$flop setDoNotTouch 0
attach $flop D [get_net $patch_flop_d]
lappend chosen halt_flop $flop

# Each gate's point: the 1.0 cells it joins.
set gates_of {}
foreach {role master inputs output} $patch_gates {
  set points {}
  foreach {pin name} $inputs {
    if {[string match flop:* $name]} {
      lappend points [center $flop]
    } elseif {![string match eco_* $name]} {
      lappend points {*}[driver_points [find_net $name]]
    }
  }
  if {[dict exists $patch_moves $output]} {
    foreach {inst_name pin old} [dict get $patch_moves $output] {
      lappend points [center [$block findInst $inst_name]]
    }
  }
  if {$output eq $patch_flop_d} { lappend points [center $flop] }
  dict lappend gates_of $master $role [centroid $points]
}
set spare_of {}
dict for {master gates} $gates_of {
  set spare_of [dict merge $spare_of [assign_spares $master $gates]]
}

# Connections, in the order of the list.
foreach {role master inputs output} $patch_gates {
  set gate [dict get $spare_of $role]
  $gate setDoNotTouch 0
  foreach {pin name} $inputs {
    if {[string match flop:* $name]} {
      set net [[$flop findITerm [string range $name 5 end]] getNet]
    } elseif {[string match eco_* $name]} {
      set net [get_net $name]
    } else {
      set net [find_net $name]
    }
    attach $gate $pin $net
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} { set output_pin [[$iterm getMTerm] getName] }
  }
  attach $gate $output_pin [get_net $output]
  lappend chosen $role $gate
}

# Loads moved onto the new nets, each checked on the net it held in 1.0.
dict for {name loads} $patch_moves {
  set net [get_net $name]
  foreach {inst_name pin old} $loads {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "instance $inst_name is not in the base database" }
    set present [[$inst findITerm $pin] getNet]
    if {$present eq "NULL" || [$present getName] ne $old} {
      error "$inst_name/$pin is on [expr {$present eq "NULL" ? "no net" : [$present getName]}], not $old"
    }
    attach $inst $pin $net
  }
}

# Used spares and their tie nets stay out of any later repair.
dict for {role inst} $chosen {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}

# ROUTING
# Only the nets whose pins changed lose their wires: the global router routes them again incrementally, and the
# detailed router then routes what has no wires.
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
detailed_route -output_drc $results/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
global_connect

# PLACEMENT UNCHANGED
set moved 0
dict for {name place} [places $block] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} { incr moved }
}
if {$moved != 0 || [dict size [places $block]] != [dict size $places_before]} {
  error "$moved cells differ from the base after the patch"
}

# DATABASE, DEF AND NETLIST
write_db $results/$stage.odb
write_def $results/$stage.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results/$stage.v

# PARASITICS AND TIMING
if {$signoff_correlation} {
  extract_as_signoff $results/${stage}_extraction
  file copy -force $results/${stage}_extraction.spef $results/$stage.spef
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
  write_spef $results/$stage.spef
  read_spef $results/$stage.spef
}
set timing_after [mode_timing after]

# REPORT
# The RTL register that each used spare flop holds, for the equivalence proof.
set names [open $::env(REPORT_DIR)/patch_registers.txt w]
puts $names "[$flop getName] $patch_flop_register"
close $names
say "spares used"
say [format "  %-12s %-16s %-22s %-12s %s" role instance master group "place (um)"]
dict for {role inst} $chosen {
  regexp {^(spare_\d+_\d+)_\d+$} [$inst getName] match group
  lassign [$inst getLocation] x y
  say [format "  %-12s %-16s %-22s %-12s %.3f %.3f" $role [$inst getName] [[$inst getMaster] getName] $group \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set left {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_\d+$} [$inst getName] match group]} continue
  if {[[$inst getMaster] getName] eq $tie_low} continue
  if {![dict exists $left $group]} { dict set left $group 0 }
  if {[is_free $inst]} { dict incr left $group }
}
say "spares left by group (of [llength [dict keys $left]] groups, [tcl::mathop::+ {*}[dict values $left]] free)"
foreach group [lsort -dictionary [dict keys $left]] {
  say [format "  %-12s %3d" $group [dict get $left $group]]
}
say "nets rerouted: [llength $rerouted]"
foreach name [lsort -dictionary $rerouted] {
  say "  $name"
}
say "cells moved: $moved"
foreach line [concat $timing_before $timing_after] {
  say $line
}

# Worst paths through the changed nets in each mode.
set changed {}
foreach name $rerouted {
  set net [$block findNet $name]
  if {[llength [driver_points $net]] == 0 || [string match spare_*_low* $name]} continue
  lappend changed $name
}
foreach {mode sdc} [list shift $::env(SHIFT_SDC) func $::env(FLOW_SDC)] {
  read_mode $sdc
  foreach {side corner} {max ss min ff} {
    set paths [find_timing_paths -through [get_nets $changed] -path_delay $side -corner $corner \
                 -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      say "$mode [expr {$side eq "max" ? "setup" : "hold"}] at [string toupper $corner]: no timed path through a changed net"
      continue
    }
    set path [lindex $paths 0]
    foreach candidate $paths {
      if {[get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
    say [format "%s %s at %s through a changed net: %.1f ps, %s to %s" $mode \
      [expr {$side eq "max" ? "setup" : "hold"}] [string toupper $corner] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  with_output_to_variable text {
    report_checks -through [get_nets $changed] -path_delay max -corner ss -format full_clock_expanded
  }
  puts $::report "--- $mode, worst setup path at SS through a changed net"
  puts $::report $text
}
read_mode $::env(FLOW_SDC)
close $report
