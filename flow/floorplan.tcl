source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
source flow/read_libraries.tcl

read_verilog $::env(FLOW_DIR)/1_synth.v
link_design $::env(DESIGN_TOP)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_DIR)/floorplan.txt w]
proc note {text} {
  puts $text
  puts $::report $text
}

# CELL AREA BY UNIT
# Flops count at the area of their scan twin, since the swap follows the floorplan.
set netlist [read [open $::env(FLOW_DIR)/1_synth.v]]
regexp "\nmodule $::env(DESIGN_TOP)\\(.*?\nendmodule" $netlist top_text
set unit_of_prefix {}
foreach {- module instance} [regexp -all -inline {\n\s*(vpu_\w+)\s+\\?([^\s(]+)\s*\(} $top_text] {
  regsub {(\$.*|__[0-9a-f]+)$} $module {} module
  dict set unit_of_prefix $instance $module
}
set unit_area {}
set std_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_L$} [$master getName] -> drive]} {
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_L]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set prefix [lindex [split [$inst getName] /] 0]
  set module [expr {[dict exists $unit_of_prefix $prefix] ? [dict get $unit_of_prefix $prefix] : "top"}]
  if {![dict exists $unit_area $module]} { dict set unit_area $module 0.0 }
  dict set unit_area $module [expr {[dict get $unit_area $module] + $area}]
  set std_area [expr {$std_area + $area}]
}
note "unit                 cell area (um2, scan-swapped)"
foreach module [lsort [dict keys $unit_area]] {
  note [format "%-20s %10.1f" $module [dict get $unit_area $module]]
}
note [format "%-20s %10.1f" "standard cells" $std_area]
note [format "%-20s %10.1f" "macros" $macro_area]

# OUTLINE
# Height snaps to rows and width to sites, so the aspect and utilization move by a fraction of a row.
if {$core_width eq ""} {
  set area [expr {($std_area + $macro_area) / ($core_utilization - $tap_share)}]
  set core_height [expr {round(sqrt($area / $aspect_ratio) / $row_height) * $row_height}]
  set core_width [expr {round($core_height * $aspect_ratio / $site_width) * $site_width}]
}
set margin_y [expr {$margin_rows * $row_height}]
set margin_x [expr {round($margin_y * $aspect_ratio / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
note [format "core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" $core_width $core_height $die_width $die_height \
  [expr {$die_width / $die_height}]]

# UNIT BANDS
# Each band gets the width that holds its cells at the block's mean density, the multiplier a lower one.
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set free_area [expr {$core_width * $core_height - $macro_area}]
set mean_density [expr {$std_area / $free_area}]
set band_need {}
foreach band $unit_bands {
  lassign $band name modules
  set cells 0.0
  foreach module $modules {
    if {[dict exists $unit_area $module]} { set cells [expr {$cells + [dict get $unit_area $module]}] }
  }
  set density [expr {$name eq "multiplier" ? $mean_density * $multiplier_density_share : $mean_density}]
  set macro_sum 0.0
  foreach inst $macros {
    set prefix [lindex [split [$inst getName] /] 0]
    if {[dict exists $unit_of_prefix $prefix] && [dict get $unit_of_prefix $prefix] in $modules} {
      set master [$inst getMaster]
      set macro_sum [expr {$macro_sum + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  dict set band_need $name [expr {($cells / $density + $macro_sum) / $core_height}]
  dict set band_cells $name $cells
  dict set band_macros $name $macro_sum
}
# The register file band must hold both columns and copy B's channel, and the load-store band its column with a channel
# on either side.
set least_width [dict create \
  regfile [expr {$pin_keepout + 2 * 8.36 + $macro_channel + $macro_halo + 1.0}] \
  loadstore [expr {$pin_keepout + 8.36 + 2 * $macro_channel + 1.0}]]
dict for {name width} $least_width {
  if {[dict get $band_need $name] < $width} { dict set band_need $name $width }
}
# Bands held at their least width keep it, and the others share what is left in proportion to their need.
set spare [expr {$core_width - ([llength $unit_bands] - 1) * $band_channel}]
set held {}
for {set round 0} {$round < 3} {incr round} {
  set flexible 0.0
  set fixed 0.0
  dict for {name need} $band_need {
    if {$name in $held} { set fixed [expr {$fixed + $need}] } else { set flexible [expr {$flexible + $need}] }
  }
  set scale [expr {($spare - $fixed) / $flexible}]
  dict for {name width} $least_width {
    if {$name ni $held && [dict get $band_need $name] * $scale < $width} {
      lappend held $name
      dict set band_need $name $width
    }
  }
}
set x $core_x0
set band_box {}
foreach band $unit_bands {
  set name [lindex $band 0]
  set width [expr {[dict get $band_need $name] * ($name in $held ? 1.0 : $scale)}]
  set x0 [expr {round($x / $site_width) * $site_width}]
  set x1 [expr {round(($x + $width) / $site_width) * $site_width}]
  dict set band_box $name [list $x0 $x1]
  set x [expr {$x + $width + $band_channel}]
}
dict set band_box loadstore [list [lindex [dict get $band_box loadstore] 0] $core_x1]

# REGISTER FILE MACROS
# Banks are the SRAMs that share write data. The first of each bank by name is copy A, which faces the adder, and copy B
# stands one channel further east so that its pins, also facing west, have their own channel.
proc macro_size {inst} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
proc macros_of {master_name} {
  lsort [lmap inst $::macros { expr {[[$inst getMaster] getName] eq $master_name ? [$inst getName] : [continue]} }]
}
proc place_column {names x} {
  set height 0.0
  foreach name $names { set height [expr {$height + [lindex [macro_size [$::block findInst $name]] 1]}] }
  set gap [expr {($::core_height - $height) / 2}]
  set y [expr {$gap >= $::macro_channel ? $::core_y0 + $gap : $::core_y0}]
  set y [expr {ceil($y / 2.16) * 2.16}]
  set x [expr {round($x / $::site_width) * $::site_width}]
  # Macro origins snap to the M4 track pitch, so that their pins sit on tracks.
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set y [expr {ceil(($y + [lindex [macro_size [$::block findInst $name]] 1]) / 0.048 - 1e-6) * 0.048}]
  }
}
set register_file [macros_of $register_file_master]
set banks {}
foreach name $register_file {
  dict lappend banks [[[$block findInst $name] findITerm {wdata_in[0]}] getNet] $name
}
if {[dict size $banks] == 2} {
  set copy_a [lmap {net names} $banks { lindex $names 0 }]
  set copy_b [lmap {net names} $banks { lindex $names 1 }]
} else {
  set copy_a [lrange $register_file 0 1]
  set copy_b [lrange $register_file 2 3]
}
lassign [dict get $band_box regfile] x0 x1
set column_a_x [expr {$x0 + $pin_keepout}]
place_column $copy_a $column_a_x
place_column $copy_b [expr {$column_a_x + 8.36 + $macro_channel}]

# STAGING MACROS
lassign [dict get $band_box loadstore] x0 x1
set staging_x [expr {$x0 + $staging_position * ($x1 - $x0)}]
set staging_x [expr {max($x0 + $pin_keepout + $macro_channel, min($staging_x, $x1 - 8.36 - $macro_channel))}]
if {$core_x1 - $staging_x - 8.36 < $macro_channel} {
  set staging_x [expr {$core_x1 - 8.36}]
}
place_column [macros_of $staging_master] $staging_x
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  note [format "macro %-40s %-20s x %.3f y %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

# KEEP-OUTS IN FRONT OF MACRO PINS
foreach inst $macros {
  set box [$inst getBBox]
  set depth [expr {round($pin_keepout * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    odb::dbBlockage_create $block [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]
  } else {
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]
  }
}

# TAPS
# Rows stop at the keep-out in front of the pins, which also keeps endcaps out of the blockages.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $pin_keepout -halo_width_y $macro_halo

# PINS
source flow/pins.tcl

# SCAN SWAP
source flow/scan_swap.tcl

# UNIT REGIONS
note "band        x0 (um)  x1 (um)  cell density at start (block mean [format %.3f $mean_density])"
# Soft regions keep each unit in its band while clock and repair buffers, and the top's own cells, may go anywhere.
foreach band $unit_bands {
  lassign $band name modules
  lassign [dict get $band_box $name] x0 x1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    set prefix [lindex [split [$inst getName] /] 0]
    if {[dict exists $unit_of_prefix $prefix] && [dict get $unit_of_prefix $prefix] in $modules} {
      $group addInst $inst
      incr members
    }
  }
  set density [expr {[dict get $band_cells $name] / (($x1 - $x0) * $core_height - [dict get $band_macros $name])}]
  note [format "%-10s %8.2f %8.2f   %.3f  (%d cells)" $name $x0 $x1 $density $members]
}

# POWER GRID
source flow/pdn.tcl

# UTILIZATION
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
note [format "starting utilization %.4f (cells, taps and macros over the core)" \
  [expr {$placed_area / ($core_width * $core_height)}]]
close $report

write_db $::env(FLOW_DIR)/2_floorplan.odb
write_def $::env(FLOW_DIR)/2_floorplan.def
