source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc um {value} { expr {$value / double($::dbu)} }
proc layer_number {name} { string range $name 1 end }

# STARTING UTILIZATION
# Cells, taps and macros over the core of the floorplan, before placement adds buffers. The core is the hull of its rows.
set db [ord::get_db]
set text [read [open $::env(CHECK_FLOORPLAN_DEF)]]
regexp {UNITS DISTANCE MICRONS (\d+)} $text - dbu
set rows [regexp -all -inline {\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+} $text]
set core_box {}
foreach {- x y count step} $rows {
  set box [list $x $y [expr {$x + $count * $step}] [expr {$y + round($row_height * $dbu)}]]
  if {$core_box eq ""} { set core_box $box }
  lassign $core_box cx0 cy0 cx1 cy1
  set core_box [list [expr {min($cx0, $x)}] [expr {min($cy0, $y)}] [expr {max($cx1, [lindex $box 2])}] [expr {max($cy1, [lindex $box 3])}]]
}
regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text - components
set area 0.0
foreach {- master} [regexp -all -inline {\n\s*- \S+ (\S+)} $components] {
  set cell [$db findMaster $master]
  set area [expr {$area + [$cell getWidth] * double([$cell getHeight])}]
}
lassign $core_box cx0 cy0 cx1 cy1
set utilization [expr {$area / (($cx1 - $cx0) * double($cy1 - $cy0))}]
# The released block starts at the requirements' 56%. A derivative of its own outline (outline_check) is held to that
# outline's rows and sites and to its die area instead, and to the same aspect.
if {![info exists outline_check]} {
  if {abs($core_utilization - 0.56) > 1e-6} { fail "the flow's starting utilization is $core_utilization, not 0.56" }
  if {abs($utilization - 0.56) > 0.005} { fail [format "starting utilization %.4f is not 0.56" $utilization] }
} else {
  lassign $outline_check want_rows want_sites want_die_area
  set row_count [expr {[llength $rows] / 5}]
  set row_y {}
  foreach {- x y count step} $rows { lappend row_y $y }
  set row_lines [llength [lsort -unique -integer $row_y]]
  set sites [expr {round(($cx1 - $cx0) / ($site_width * $dbu))}]
  if {$row_lines != $want_rows} { fail "the core has $row_lines rows, not $want_rows" }
  if {$sites != $want_sites} { fail "the core is $sites sites wide, not $want_sites" }
  puts [format "outline: %d rows by %d sites" $row_lines $sites]
}
if {abs($aspect_ratio - 1.5) > 1e-6} { fail "the flow's aspect ratio is $aspect_ratio, not 1.5" }
puts [format "starting utilization %.4f" $utilization]

# PLACED DESIGN
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach {name box} [list die $die core $core] {
  set aspect [expr {[$box dx] / double([$box dy])}]
  if {abs($aspect - 1.5) > 0.01} { fail [format "%s aspect %.4f is not 1.5" $name $aspect] }
}
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
if {[info exists outline_check]} {
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  if {$die_area > $want_die_area + 1e-6} { fail [format "die area %.1f um2 is over %.1f um2" $die_area $want_die_area] }
  puts [format "die area %.1f um2 (at most %.1f um2)" $die_area $want_die_area]
}

# MACROS
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {![llength $macros]} { fail "no macros" }
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} { fail "$name is oriented [$inst getOrient], not R0 or MY" }
  if {![$inst isFixed]} { fail "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach {side gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                           south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
    # A macro on a core edge may stand off it by less than a site, since macros snap to sites.
    if {[um $gap] >= $site_width && [um $gap] < $macro_channel - 1e-6} { fail [format "%s is %.2f um from the core's %s edge" $name [um $gap] $side] }
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {$gap_x < 0 && $gap_y < 0} { fail "$name overlaps [$other getName]" }
    # Macros stacked on the track grid may stand up to one M4 pitch apart, which counts as abutted.
    set gap [expr {max($gap_x, $gap_y)}]
    if {[um $gap] > 0.048 + 1e-6 && [um $gap] < $macro_channel - 1e-6} { fail [format "%s is %.2f um from %s" $name [um $gap] [$other getName]] }
  }

  # Keep-out in front of the pin edge: a placement blockage of the full depth and no cell in it.
  set depth [expr {round($pin_keepout * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set keepout [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set keepout [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  }
  lassign $keepout kx0 ky0 kx1 ky1
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set blocked [$blockage getBBox]
    if {[$blocked xMin] <= $kx0 && [$blocked xMax] >= $kx1 && [$blocked yMin] <= $ky0 && [$blocked yMax] >= $ky1} { set covered 1 }
  }
  if {!$covered} { fail "$name has no placement blockage of $pin_keepout um in front of its pins" }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $kx0 && [$cell_box xMin] < $kx1 && [$cell_box yMax] > $ky0 && [$cell_box yMin] < $ky1} {
      fail "[$cell getName] stands in front of the pins of $name"
      break
    }
  }
}

# PINS
# Each port goes to one edge and its layers. North pins sit exactly over their south twins.
set sides {
  west  {M4 M6} {clk rst_n cfg_clk cfg_rst_n scan_en cfg_id* cmd_* rsp_*}
  east  {M4 M6} {mem_*}
  south {M5}    {cfg_s_* scan_in*}
  north {M5}    {cfg_n_* scan_out*}
}
set pin_box {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M7"} { fail "supply pin $name has a shape on [[$shape getTechLayer] getName]" }
      }
    }
    continue
  }
  if {[llength $pins] != 1} { fail "port $name has [llength $pins] pins"; continue }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  dict set pin_box $name [list $layer {*}$box]
  set edge [expr {[$shape xMin] == [$die xMin] ? "west" : [$shape xMax] == [$die xMax] ? "east" :
                  [$shape yMin] == [$die yMin] ? "south" : [$shape yMax] == [$die yMax] ? "north" : "inside"}]
  set wanted ""
  foreach {side layers patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $wanted eq ""} { set wanted [list $side $layers] }
    }
  }
  if {$wanted eq ""} { fail "port $name has no edge"; continue }
  lassign $wanted side layers
  if {$edge ne $side} { fail "port $name is on the $edge edge, not $side" }
  if {$layer ni $layers} { fail "port $name is on $layer, not [join $layers { or }]" }
  if {[layer_number $layer] > 7} { fail "port $name is above M7" }
}
dict for {name pin} $pin_box {
  if {![regexp {^cfg_s_(.*)$} $name - rest] && ![regexp {^scan_in(.*)$} $name - rest]} continue
  set twin [expr {[string match cfg_s_* $name] ? "cfg_n_$rest" : "scan_out$rest"}]
  if {![dict exists $pin_box $twin]} { fail "$name has no twin $twin"; continue }
  lassign $pin layer x0 - x1
  lassign [dict get $pin_box $twin] twin_layer twin_x0 - twin_x1
  if {$layer ne $twin_layer || $x0 != $twin_x0 || $x1 != $twin_x1} {
    fail [format "%s (%s, x %.3f) is not under %s (%s, x %.3f)" $name $layer [um $x0] $twin $twin_layer [um $twin_x0]]
  }
  if {[string match cfg_* $name] && ([um $x0] < [lindex $chain_pin_range 0] - 1e-6 || [um $x1] > [lindex $chain_pin_range 1] + 1e-6)} {
    fail [format "%s at x %.3f lies outside the chain pin range" $name [um $x0]]
  }
}

# ROUTING LAYERS
foreach setting [list $signal_layers $clock_layers] {
  if {[layer_number [lindex [split $setting -] 1]] > 7} { fail "the flow routes up to [lindex [split $setting -] 1]" }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer [lsort -unique [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }]] {
    if {[string match M* $layer] && [layer_number $layer] > 7} { fail "net [$net getName] is routed on $layer" }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName] [[$iterm getMTerm] getName] is not on a $type net"
      break
    }
  }
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through buffers to its scan_out twin.
proc single_input {inst} {
  expr {[llength [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] == 1}
}
proc load_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] || ![single_input $inst]} {
      lappend found $iterm
    } else {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[load_pins [$out getNet]] }
      }
    }
  }
  foreach bterm [$net getBTerms] { lappend found $bterm }
  return $found
}
proc reaches_port {net name} {
  foreach load [load_pins $net] {
    if {[string match *dbBTerm* $load] && [$load getName] eq $name} { return 1 }
  }
  return 0
}
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver findITerm CLK] :
                     [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]}]
    set net [$input getNet]
  }
  return ""
}
# A synchronizer's first stage has a port or a flop of the other clock in its data cone and feeds, through gates that
# feed nothing else, the data pin of one flop of its own clock. That flop is returned.
proc successor {inst clock} {
  set nets [list [[$inst findITerm D] getNet]]
  set foreign 0
  for {set depth 0} {$depth < 4 && !$foreign} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] { if {[$bterm getName] in $::asynchronous_inputs} { set foreign 1 } }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        if {[string match SDFH* [[$source getMaster] getName]]} {
          if {[clock_of $source] ne $clock} { set foreign 1 }
        } else {
          foreach input [$source getITerms] { if {[$input isInputSignal]} { lappend next [$input getNet] } }
        }
      }
    }
    set nets [lrange $next 0 63]
  }
  if {!$foreign} { return "" }
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 3} {incr depth} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { return "" }
    set cell [[lindex $loads 0] getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D" && [clock_of $cell] eq $clock ? $cell : ""}]
    }
    set outputs [lmap iterm [$cell getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $outputs] != 1} { return "" }
    set net [[lindex $outputs 0] getNet]
  }
  return ""
}
set scan_flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set visited {}
set stages {}
set chain_x {}
set chain_length {}
set pin_x {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [dict get $pin_box "scan_in\[$chain\]"] - x0 - x1
  dict set pin_x $chain [expr {($x0 + $x1) / 2.0}]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set wanted_clock [expr {$chain == 0 ? $config_clock_port : $core_clock_port}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && !$ended} {
    set next ""
    foreach load [load_pins $net] {
      if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        if {$next ne ""} { fail "chain $chain branches at [[$load getInst] getName]" }
        set next [$load getInst]
      }
    }
    if {$next eq ""} {
      set ended 1
      if {![reaches_port $net "scan_out\[$chain\]"]} { fail "chain $chain does not end at scan_out\[$chain\]" }
      break
    }
    if {[dict exists $visited $next]} { fail "[$next getName] is in two chains"; break }
    dict set visited $next $chain
    if {[clock_of $next] ne $wanted_clock} { fail "chain $chain holds [$next getName] on [clock_of $next]" }
    if {$last ne "" && [dict exists $stages $last] && [dict get $stages $last] ne $next} {
      fail "chain $chain goes from the synchronizer stage [$last getName] to [$next getName], not to its next stage"
    }
    set stage_next [successor $next $wanted_clock]
    if {$stage_next ne ""} { dict set stages $next $stage_next }
    # A synchronizer's first stage goes with its second stage, wherever that stands.
    if {$chain > 0 && $stage_next eq ""} {
      dict lappend chain_x $chain [expr {[lindex [$next getLocation] 0] / double($dbu)}]
    }
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$last eq ""} { fail "chain $chain is empty"; continue }
  if {[dict exists $stages $last]} { fail "chain $chain ends on the synchronizer stage [$last getName]" }
  puts "chain $chain: $length flops"
  dict set chain_length $chain $length
}

# SLICES
# Chains 1 and up keep to slices of x that do not overlap, each with its pins inside, and are within 10% of their mean
# length. Detailed placement moves flops after the stitch, so slices may overlap by a few microns.
set slices {}
for {set chain 1} {$chain < $scan_chains} {incr chain} {
  if {![dict exists $chain_x $chain]} continue
  set xs [lsort -real [dict get $chain_x $chain]]
  set pin [expr {[dict get $pin_x $chain] / double($dbu)}]
  if {$pin < [lindex $xs 0] - 5.0 || $pin > [lindex $xs end] + 5.0} {
    fail [format "the pins of chain %d at x %.2f lie outside its slice %.2f to %.2f" $chain $pin [lindex $xs 0] [lindex $xs end]]
  }
  lappend slices [list $chain [lindex $xs 0] [lindex $xs end]]
}
set slices [lsort -real -index 1 $slices]
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  if {[lindex $east 1] < [lindex $west 2] - 5.0} {
    fail [format "chain %d (x %.2f to %.2f) overlaps chain %d (x %.2f to %.2f)" {*}$west {*}$east]
  }
}
set lengths [lmap chain [lrange [lsort -integer [dict keys $chain_length]] 1 end] { dict get $chain_length $chain }]
if {[llength $lengths]} {
  set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
  set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean}]
  if {$spread > 0.10} { fail [format "chains 1 to %d differ in length by %.0f%% of their mean" [llength $lengths] [expr {100 * $spread}]] }
}
if {[dict size $visited] != [llength $scan_flops]} {
  fail "[expr {[llength $scan_flops] - [dict size $visited]}] of [llength $scan_flops] scan flops are in no chain"
}
if {[llength [lmap inst [$block getInsts] { expr {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] ? $inst : [continue]} }]]} {
  fail "flops without scan remain"
}

if {$failures} {
  puts "FAIL check_floorplan: $failures faults"
  exit 1
}
puts "PASS check_floorplan"
