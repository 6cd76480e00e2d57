set results $::env(FLOW_DIR)
set reports $::env(REPORT_DIR)

read_db $results/9_eco_place.odb
source flow/settings/platform.tcl
# Sign-off times hold at TT as well.
set corners {ss SS tt TT ff FF}
source flow/corners.tcl
source $platform/setRC.tcl
set_dont_use $dont_use
source flow/settings/r2.tcl
source flow/repair.tcl
source flow/extraction.tcl
source $::env(SIGNOFF_TIMING_HOOK)
source $::env(ECO_REPAIR_HOOK)
set ::clock_tree_built 1
read_mode $::env(FLOW_SDC)
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $reports/eco_route.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}
source $results/9_eco_start.tcl
set start_insts [dict keys $places_before]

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
proc start_moved {} {
  set moved 0
  foreach name $::start_insts {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lindex [dict get $::places_before $name] 1]} { incr moved }
  }
  return $moved
}

# DETAILED ROUTING
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ROUNDS ON SIGN-OFF'S EXTRACTION
# Each round extracts the routed patch as sign-off does and times every path of both modes at SS, TT and FF. Where
# setup or hold is under its target, new buffers and the sizes of new cells repair it, with every start cell firm and
# kept, and the nets whose pins changed are routed again.
proc worst {side corner} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { error "no timed path at $corner" }
  set slack inf
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}
proc round_timing {label} {
  set worst_setup inf
  set worst_hold inf
  foreach {mode sdc} [list shift $::env(SHIFT_SDC) func $::env(FLOW_SDC)] {
    read_mode $sdc
    set setup [worst max ss]
    set holds [lmap corner {ss tt ff} { worst min $corner }]
    say [format "%-10s %-5s setup at SS %7.1f ps, hold at SS %6.1f, TT %6.1f, FF %6.1f ps" $label $mode $setup {*}$holds]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [tcl::mathfunc::min $worst_hold {*}$holds]
  }
  read_mode $::env(FLOW_SDC)
  return [list $worst_setup $worst_hold]
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_as_signoff $results/10_round$round
  lassign [round_timing "round $round"] setup hold
  if {$setup >= $round_setup_target && $hold >= $round_hold_target} {
    say "round $round: setup and hold at their targets on sign-off's extraction"
    break
  }
  if {$round == $eco_rounds} {
    say "round $round: the last round, setup $setup ps and hold $hold ps left as they are"
    break
  }
  set pins_round [net_pins $block]
  foreach name $start_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $round_setup_margin {*}$eco_repair_options
  repair_timing -hold -hold_margin $round_hold_margin -max_buffer_percent $hold_buffer_limit {*}$eco_repair_options
  read_mode $::env(SHIFT_SDC)
  repair_timing -hold -hold_margin $round_hold_margin -max_buffer_percent $hold_buffer_limit {*}$eco_repair_options
  read_mode $::env(FLOW_SDC)
  detailed_placement -max_displacement $max_displacement
  say "round $round: [start_moved] start cells off their places"
  set changed 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $pins_round $name] && [dict get $pins_round $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  say "round $round: $changed nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc_round$round.rpt -droute_end_iter $route_iterations -verbose 1
}
foreach name $start_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  $inst setPlacementStatus [dict get $start_status $name]
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

# START CELLS KEPT
set moved {}
set resized {}
dict for {name place} $places_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[lindex $now 0] ne [lindex $place 0]} { lappend resized $name }
  if {[lrange $now 1 2] ne [lrange $place 1 2]} { lappend moved $name }
}

# DATABASE, DEF AND NETLIST
write_db $results/10_eco_route.odb
write_def $results/10_eco_route.def
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results/10_eco_route.v
extract_as_signoff $results/10_eco_route_signoff
lassign [round_timing "routed"] setup hold
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $results/10_eco_route.spef

# REPORT
set pins_after [net_pins $block]
set rerouted {}
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  lappend rerouted $name
}
set added [expr {[llength [$block getInsts]] - [dict size $places_before] + [llength $removed]}]
say "start cells moved: [llength $moved]"
foreach name $moved { say "  $name" }
say "start cells resized: [llength $resized]"
foreach name $resized { say "  $name" }
say "start cells removed: [llength $removed]"
say "nets whose pins changed: [llength $rerouted]"
set changed {}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  lappend changed $name
}
read_spef $results/10_eco_route_signoff.spef
foreach {mode sdc} [list shift $::env(SHIFT_SDC) func $::env(FLOW_SDC)] {
  read_mode $sdc
  foreach {side corner} {max ss min ff} {
    set paths [find_timing_paths -through [get_nets $changed] -path_delay $side -corner $corner \
                 -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      say "$mode [expr {$side eq "max" ? "setup" : "hold"}] at [string toupper $corner]: no timed path through a rerouted net"
      continue
    }
    set path [lindex $paths 0]
    foreach candidate $paths {
      if {[get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
    say [format "%s %s at %s through a rerouted net: %.1f ps, %s to %s" $mode \
      [expr {$side eq "max" ? "setup" : "hold"}] [string toupper $corner] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
read_mode $::env(FLOW_SDC)
with_output_to_variable text {
  report_checks -through [get_nets $changed] -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded
}
puts $report "--- worst setup paths at SS through a rerouted net, sign-off's extraction"
puts $report $text
close $report
if {[llength $moved]} { error "[llength $moved] start cells moved" }
