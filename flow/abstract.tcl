# ABSTRACT
# The writer blocks each layer in use over the whole die, its own pins too,
# which leaves a router no access to them. The obstruction is written again
# from the database instead: every routing layer up to the top signal layer
# is blocked over the outline, less each pin shape with one track pitch
# round it.
set lef $::env(VIEW_LEF)
read_db $::env(FLOW_DIR)/$::env(LAYOUT).odb
source flow/settings/platform.tcl
write_abstract_lef -bloat_occupied_layers $lef.written

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lassign $outline die_x0 die_y0 die_x1 die_y1

set top_layer [lindex [split $signal_layers -] end]
set blocked_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  lappend blocked_layers [$layer getName]
  if {[$layer getName] eq $top_layer} break
}

# Pin windows
set windows [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      dict lappend windows [$layer getName] [list \
        [expr {max($die_x0, [$box xMin] - $pitch)}] [expr {max($die_y0, [$box yMin] - $pitch)}] \
        [expr {min($die_x1, [$box xMax] + $pitch)}] [expr {min($die_y1, [$box yMax] + $pitch)}]]
    }
  }
}

# The outline less the windows, as rectangles in slabs between window edges.
proc free_rectangles {outline windows} {
  lassign $outline x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach window $windows {
    lappend edges [lindex $window 0] [lindex $window 2]
  }
  set edges [lsort -integer -unique $edges]
  set rectangles {}
  set open_free {}
  set open_x $x0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set taken {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wx0 <= $left && $wx1 >= $right} { lappend taken [list $wy0 $wy1] }
    }
    set free {}
    set y $y0
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span low high
      if {$low > $y} { lappend free [list $y $low] }
      set y [expr {max($y, $high)}]
    }
    if {$y < $y1} { lappend free [list $y $y1] }
    if {$free eq $open_free} continue
    foreach span $open_free {
      lappend rectangles [list $open_x [lindex $span 0] $left [lindex $span 1]]
    }
    set open_free $free
    set open_x $left
  }
  foreach span $open_free {
    lappend rectangles [list $open_x [lindex $span 0] $x1 [lindex $span 1]]
  }
  return $rectangles
}

proc microns {value dbu} {
  regsub {\.?0+$} [format %.4f [expr {double($value) / $dbu}]] {} text
  return $text
}

# Obstruction text
# Layers other than routing and cut layers (the threshold implants) stay as written.
set file [open $lef.written]
set text [read $file]
close $file
regexp {\n  OBS\n(.*?)\n  END\n} $text whole written_obstruction
set obstruction "\n  OBS\n"
set keep 0
foreach line [split $written_obstruction \n] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> name]} {
    set layer [$tech findLayer $name]
    set keep [expr {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}}]
  }
  if {$keep} { append obstruction $line \n }
}
foreach name $blocked_layers {
  append obstruction "    LAYER $name ;\n"
  set layer_windows [expr {[dict exists $windows $name] ? [dict get $windows $name] : {}}]
  foreach rectangle [free_rectangles $outline $layer_windows] {
    append obstruction "     RECT  [join [lmap value $rectangle { microns $value $dbu }]] ;\n"
  }
}
append obstruction "  END\n"
set text [string map [list $whole $obstruction] $text]
set file [open $lef w]
puts -nonewline $file $text
close $file
file delete $lef.written
