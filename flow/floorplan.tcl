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
# Until RTL freeze the core is sized from the netlist. Height snaps to rows and width to sites, so the aspect and
# utilization move by a fraction of a row.
if {$core_width eq "" || $core_height eq ""} {
  set area [expr {($std_area + $macro_area) / ($core_utilization - $tap_share)}]
  set core_height [expr {round(sqrt($area / $aspect_ratio) / $row_height) * $row_height}]
  set core_width [expr {round($core_height * $aspect_ratio / $site_width) * $site_width}]
  set outline_source "derived from the netlist"
} else {
  set outline_source "fixed by the settings"
}
set margin_y [expr {$margin_rows * $row_height}]
set margin_x [expr {round($margin_y * $aspect_ratio / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
note [format "core %.3f x %.3f um (%s), die %.3f x %.3f um, aspect %.3f" $core_width $core_height $outline_source \
  $die_width $die_height [expr {$die_width / $die_height}]]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

# MACRO COLUMNS
# The columns are set from the east edge. The staging column leaves a channel for the memory port registers, copy B
# stands one channel west of it and copy A one channel west of copy B, so that every pin edge faces west into a channel.
proc macro_size {inst} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
proc macros_of {master_name} {
  lsort [lmap inst $::macros { expr {[[$inst getMaster] getName] eq $master_name ? [$inst getName] : [continue]} }]
}

# The pins on the west edge must lie midway between two M5 tracks. A pin right under a track is reached by a via from
# above, and the M4 that the via lands on then has to grow east into the supply bars 0.048 um inside the macro edge.
set m5_tracks [$block findTrackGrid [[$db getTech] findLayer M5]]
lassign [$m5_tracks getGridPatternX 0] track_origin - track_step
proc pin_center {master} {
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
      set box [$term getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}

# A column moves west, never east, so the channel to its east neighbour keeps its width. Macros of a column abut where
# the lower one's height is a whole number of M4 pitches. Otherwise the upper one could keep its pins on tracks only
# 0.032 um above the lower one, closer than the 0.072 um that wide M4 needs, so a channel parts them.
proc place_column {names x} {
  set offsets {}
  set height 0.0
  foreach name $names {
    if {[llength $offsets] && abs($height / 0.048 - round($height / 0.048)) > 1e-6} {
      set height [expr {ceil(($height + $::macro_channel) / 0.048 - 1e-6) * 0.048}]
    }
    lappend offsets $height
    set height [expr {$height + [lindex [macro_size [$::block findInst $name]] 1]}]
  }
  set gap [expr {($::core_height - $height) / 2}]
  set y [expr {$gap >= $::macro_channel ? $::core_y0 + $gap : $::core_y0}]
  # Macro origins snap to the M4 track pitch, so that their pins sit on tracks.
  set y [expr {ceil($y / 2.16) * 2.16}]
  set site [expr {round($::site_width * $::dbu)}]
  set x [expr {int(floor($x * $::dbu / $site + 1e-6)) * $site}]
  set pin_x [pin_center [[$::block findInst [lindex $names 0]] getMaster]]
  while {($x + $pin_x - $::track_origin) % $::track_step != $::track_step / 2} {
    incr x -$site
  }
  set x [expr {$x / double($::dbu)}]
  foreach name $names offset $offsets {
    place_macro -macro_name $name -location [list $x [expr {$y + $offset}]] -orientation R0
  }
  return $x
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
set staging [macros_of $staging_master]
set staging_width [lindex [macro_size [$block findInst [lindex $staging 0]]] 0]
set register_width [lindex [macro_size [$block findInst [lindex $copy_a 0]]] 0]
set staging_x [place_column $staging [expr {$core_x1 - $macro_channel - $staging_width}]]
set copy_b_x [place_column $copy_b [expr {$staging_x - $macro_channel - $register_width}]]
set copy_a_x [place_column $copy_a [expr {$copy_b_x - $macro_channel - $register_width}]]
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

# M5 OVER MACRO PINS
# The SRAM abstracts leave M5 open over their pin strip, so the router dropped vias there and padded the M4 under
# them into the macros' M4 supply bars. The strip is shielded on M5 until the final database, which drops it.
set m5 [[ord::get_db_tech] findLayer M5]
set shield [expr {round($pin_shield * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $shield}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $shield}] [$box yMin] [$box xMax] [$box yMax]
  }
}

# TAPS
# Rows stop at the keep-out in front of the pins, which also keeps endcaps out of the blockages. Where the macros'
# other sides take a narrower halo (macro_side_halo), the rows in front of the pins are cut here first, and the taps
# cut the rest at that halo.
proc cut_rows_in {x0 y0 x1 y1} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set step [$row getSpacing]
    set count [$row getSiteCount]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set orient [$row getOrient]
    set name [$row getName]
    set west_sites [expr {max(0, ($x0 - $origin_x) / $step)}]
    set east_start [expr {int(ceil(($x1 - $origin_x) / double($step)))}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    if {$east_start < $count} {
      odb::dbRow_create $::block ${name}_e $site [expr {$origin_x + $east_start * $step}] $origin_y $orient \
        HORIZONTAL [expr {$count - $east_start}] $step
    }
  }
}
if {![info exists macro_side_halo]} { set macro_side_halo $pin_keepout }
if {$macro_side_halo < $pin_keepout} {
  foreach inst $macros {
    set box [$inst getBBox]
    set depth [expr {round($pin_keepout * $dbu)}]
    set halo_y [expr {round($macro_halo * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
      cut_rows_in [expr {[$box xMin] - $depth}] [expr {[$box yMin] - $halo_y}] [$box xMin] [expr {[$box yMax] + $halo_y}]
    } else {
      cut_rows_in [$box xMax] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $depth}] [expr {[$box yMax] + $halo_y}]
    }
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_side_halo -halo_width_y $macro_halo
set blocked_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  lappend blocked_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

# PINS
source flow/pins.tcl

# SCAN SWAP
source flow/scan_swap.tcl

# UNIT REGIONS
# Each region is sized by its free area, the rows less their taps, so the register-file columns and the rows around
# them count for the adder, which reads them every cycle. The multiplier gets a lower density than the rest.
proc free_area {x0 x1} {
  set area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set overlap [expr {min($x1, [$box xMax] / double($::dbu)) - max($x0, [$box xMin] / double($::dbu))}]
    if {$overlap > 0} { set area [expr {$area + $overlap * [$box dy] / double($::dbu)}] }
  }
  foreach box $::blocked_boxes {
    lassign $box bx0 by0 bx1 by1
    set overlap [expr {min($x1, $bx1) - max($x0, $bx0)}]
    if {$overlap > 0} { set area [expr {$area - $overlap * ($by1 - $by0)}] }
  }
  return $area
}
set band_cells {}
foreach band $unit_bands {
  lassign $band name modules
  set cells 0.0
  foreach module $modules {
    if {[dict exists $unit_area $module]} { set cells [expr {$cells + [dict get $unit_area $module]}] }
  }
  dict set band_cells $name $cells
}
set top_cells [expr {[dict exists $unit_area top] ? [dict get $unit_area top] : 0.0}]
dict set band_cells $top_band [expr {[dict get $band_cells $top_band] + $top_cells}]
set core_free [free_area $core_x0 $core_x1]
set mean_density [expr {$std_area / $core_free}]
set weighted 0.0
dict for {name cells} $band_cells {
  set weighted [expr {$weighted + $cells / ($name eq "multiplier" ? $multiplier_density_share : 1.0)}]
}
set density [expr {$weighted / $core_free}]

# The band that holds the register-file columns (the anchor) lies between macros that are placed from the east edge.
# Bands west of it are cut from the west edge, each where its free area holds its cells, and bands east of it from the
# east edge, so the anchor band takes the rest and keeps its columns whatever the other units' sizes.
proc band_need {name} {
  expr {[dict get $::band_cells $name] / ($name eq "multiplier" ? $::density * $::multiplier_density_share : $::density)}
}
proc cut_at {from need direction} {
  set low [expr {$direction > 0 ? $from : $::core_x0}]
  set high [expr {$direction > 0 ? $::core_x1 : $from}]
  for {set step 0} {$step < 40} {incr step} {
    set middle [expr {($low + $high) / 2}]
    set free [expr {$direction > 0 ? [free_area $from $middle] : [free_area $middle $from]}]
    if {($free < $need) == ($direction > 0)} { set low $middle } else { set high $middle }
  }
  expr {round(($direction > 0 ? $high : $low) / $::site_width) * $::site_width}
}
set band_names [lmap band $unit_bands { lindex $band 0 }]
set anchor [lsearch $band_names $anchor_band]
if {$anchor < 0} { error "floorplan: anchor band $anchor_band is not among the unit bands" }
set band_box {}
set x $core_x0
foreach name [lrange $band_names 0 [expr {$anchor - 1}]] {
  set x1 [cut_at $x [band_need $name] 1]
  dict set band_box $name [list $x $x1]
  set x $x1
}
set west_of_anchor $x
set x $core_x1
foreach name [lreverse [lrange $band_names [expr {$anchor + 1}] end]] {
  set x0 [cut_at $x [band_need $name] -1]
  dict set band_box $name [list $x0 $x]
  set x $x0
}
dict set band_box $anchor_band [list $west_of_anchor $x]

# Every macro must lie in the band of its own unit.
foreach inst $macros {
  set prefix [lindex [split [$inst getName] /] 0]
  set box [$inst getBBox]
  foreach band $unit_bands {
    lassign $band name modules
    if {![dict exists $unit_of_prefix $prefix] || [dict get $unit_of_prefix $prefix] ni $modules} continue
    lassign [dict get $band_box $name] x0 x1
    if {[$box xMin] < round($x0 * $dbu) || [$box xMax] > round($x1 * $dbu)} {
      error "floorplan: [$inst getName] lies outside the $name band ([format %.2f $x0] to [format %.2f $x1] um)"
    }
  }
}

# Regions hold the units during global placement only. Placement removes them again, so that port, repair and clock
# buffers can stand wherever their nets need them.
note [format "band        x0 (um)  x1 (um)  cell density at start (block mean %.3f)" $mean_density]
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
    if {[dict exists $unit_of_prefix $prefix]} {
      set member [expr {[dict get $unit_of_prefix $prefix] in $modules}]
    } else {
      set member [expr {$name eq $top_band}]
    }
    if {$member} {
      $group addInst $inst
      incr members
    }
  }
  note [format "%-10s %8.2f %8.2f   %.3f  (%d cells)" $name $x0 $x1 \
    [expr {[dict get $band_cells $name] / [free_area $x0 $x1]}] $members]
}

# DENSITY CAPS
# A derivative may cap the density that global placement gives a band (band_density_caps, band and percent) and the
# rows in front of the first register-file column's pins (pin_front_cap, depth in um and percent), so that the hot
# spots keep room for their wires when the block is denser. They are partial placement blockages, which the spares
# and the pin keep-out checks leave aside.
if {![info exists band_density_caps]} { set band_density_caps {} }
if {![info exists pin_front_cap]} { set pin_front_cap {} }
foreach {name percent} $band_density_caps {
  lassign [dict get $band_box $name] x0 x1
  set cap [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]]
  $cap setMaxDensity $percent
  note [format "density cap %-10s x %8.2f to %8.2f um, %d%%" $name $x0 $x1 $percent]
}
if {[llength $pin_front_cap]} {
  lassign $pin_front_cap depth percent
  set column_x0 1e9
  set column_y0 1e9
  set column_y1 -1e9
  foreach name $copy_a {
    set box [[$block findInst $name] getBBox]
    set column_x0 [expr {min($column_x0, [$box xMin] / double($dbu))}]
    set column_y0 [expr {min($column_y0, [$box yMin] / double($dbu))}]
    set column_y1 [expr {max($column_y1, [$box yMax] / double($dbu))}]
  }
  set front_x1 [expr {$column_x0 - $pin_keepout}]
  set cap [odb::dbBlockage_create $block [expr {round(($front_x1 - $depth) * $dbu)}] [expr {round($column_y0 * $dbu)}] \
    [expr {round($front_x1 * $dbu)}] [expr {round($column_y1 * $dbu)}]]
  $cap setMaxDensity $percent
  note [format "density cap in front of copy A x %8.2f to %8.2f um, y %.2f to %.2f um, %d%%" \
    [expr {$front_x1 - $depth}] $front_x1 $column_y0 $column_y1 $percent]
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
