source flow/settings/scan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# AREAS KEPT CLEAR
set avoid {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend avoid [list [$inst getBBox] [expr {round(($macro_halo + $spare_clearance) * $dbu)}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} continue
  lappend avoid [list [$blockage getBBox] [expr {round($spare_clearance * $dbu)}]]
}

# GROUP LAYOUT
# Offsets from the lower left corner of a group, row by row. The tie cells come first, enough of them that none
# serves more than the tie fanout.
set inputs 0
foreach {name count} $spare_mix {
  foreach term [[$db findMaster $name] getMTerms] {
    if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL" && [$term getName] ni {SE SI}} {
      incr inputs $count
    }
  }
}
set ties [expr {int(ceil($inputs / double($spare_tie_fanout)))}]
set members [lrepeat $ties $tie_low]
foreach {name count} $spare_mix {
  lappend members {*}[lrepeat $count $name]
}
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set group_width [expr {round($spare_group_width * $dbu)}]
set layout {}
set x 0
set y 0
foreach name $members {
  set width [[$db findMaster $name] getWidth]
  if {$x > 0 && $x + $width > $group_width} {
    set x 0
    incr y $row_step
  }
  lappend layout [list $name $x $y]
  incr x $width
}
set group_height [expr {$y + $row_step}]

# GRID
# Each group is centred on its grid point and snapped to sites and rows. A group that would reach into a kept
# area or out of the core is left out.
lassign $spare_pitch pitch_x pitch_y
set columns [expr {[$core dx] / round($pitch_x * $dbu)}]
set rows [expr {[$core dy] / round($pitch_y * $dbu)}]
set places {}
set dropped {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set center_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x * $dbu}]
    set center_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y * $dbu}]
    set x0 [expr {[$core xMin] + round(($center_x - $group_width / 2 - [$core xMin]) / $site_step) * $site_step}]
    set y0 [expr {[$core yMin] + round(($center_y - $group_height / 2 - [$core yMin]) / $row_step) * $row_step}]
    set x1 [expr {$x0 + $group_width}]
    set y1 [expr {$y0 + $group_height}]
    set clear [expr {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]}]
    foreach entry $avoid {
      lassign $entry box margin
      if {$x1 > [$box xMin] - $margin && $x0 < [$box xMax] + $margin &&
          $y1 > [$box yMin] - $margin && $y0 < [$box yMax] + $margin} {
        set clear 0
      }
    }
    if {$clear} {
      lappend places [list $column $row $x0 $y0]
    } else {
      lappend dropped [list $column $row]
    }
  }
}

# CELLS
# Every input but the scan pins goes to a tie cell. The flop takes the core clock and scan enable, and the stitch
# links it into the chain of its neighbours.
set clock_net [[$block findBTerm $core_clock_port] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set untouched {}
foreach place $places {
  lassign $place column row x0 y0
  set prefix spare_${column}_${row}
  set tie_nets {}
  set loads 0
  set index 0
  foreach entry $layout {
    lassign $entry name dx dy
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    $inst setLocation [expr {$x0 + $dx}] [expr {$y0 + $dy}]
    $inst setPlacementStatus PLACED
    incr index
    if {$name eq $tie_low} {
      set net [odb::dbNet_create $block ${prefix}_low[llength $tie_nets]]
      [$inst findITerm L] connect $net
      lappend tie_nets $net
      lappend untouched [$inst getName] [$net getName]
      continue
    }
    set sequential 0
    foreach iterm [$inst getITerms] {
      set term [$iterm getMTerm]
      if {[$term getIoType] ne "INPUT"} continue
      if {[$term getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
        set sequential 1
      } elseif {[$term getName] eq "SE"} {
        $iterm connect $scan_enable
      } elseif {[$term getName] ne "SI" && [$term getSigType] eq "SIGNAL"} {
        $iterm connect [lindex $tie_nets [expr {$loads / $spare_tie_fanout}]]
        incr loads
      }
    }
    if {!$sequential} { lappend untouched [$inst getName] }
  }
}

# SUPPLY PINS
# Cells made through the database reach the supply nets only when the connection rules of the floorplan run again.
global_connect

# DONT TOUCH
# Ties, their nets and the gates are kept from repair. The flops stay free, because the tree builder must move their
# clock pins onto its leaves.
set_dont_touch $untouched

# REPORT
set count_of {}
foreach name $members {
  dict incr count_of $name [llength $places]
}
set report [open $::env(REPORT_DIR)/spares.txt w]
set lines {}
lappend lines [format "spare cells %d in %d groups, grid pitch %.3f x %.3f um (%d x %d points), %d points left out" \
  [tcl::mathop::+ {*}[dict values $count_of]] [llength $places] $pitch_x $pitch_y $columns $rows [llength $dropped]]
foreach name [lsort [dict keys $count_of]] {
  lappend lines [format "  %-24s %5d" $name [dict get $count_of $name]]
}
lappend lines [format "group          column row   x (um)   y (um)   %.2f x %.2f um each" \
  [expr {$group_width / double($dbu)}] [expr {$group_height / double($dbu)}]]
foreach place $places {
  lassign $place column row x0 y0
  lappend lines [format "%-14s %6d %3d %8.3f %8.3f" spare_${column}_${row} $column $row \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}
lappend lines "left out at macros or keep-outs (column row): [join [lmap point $dropped { join $point _ }]]"
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
