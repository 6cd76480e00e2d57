# Every north chain pin must lie at exactly the x offset and on the layer of
# its south twin, so that stacked instances join by abutment.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

proc pin_shape {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  return $shapes
}

set failed 0
set pairs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^cfg_s_(.*)$} $name -> rest]} {
    set twin cfg_n_$rest
  } elseif {[regexp {^scan_in(.*)$} $name -> rest]} {
    set twin scan_out$rest
  } else {
    continue
  }
  set north [$block findBTerm $twin]
  if {$north eq "NULL"} {
    puts "FAIL $name has no twin $twin"
    set failed 1
    continue
  }
  set south_shapes [pin_shape $bterm]
  set north_shapes [pin_shape $north]
  if {[llength $south_shapes] != 1 || [llength $north_shapes] != 1} {
    puts "FAIL $name or $twin has [llength $south_shapes] and [llength $north_shapes] pin shapes, not one each"
    set failed 1
    continue
  }
  lassign [lindex $south_shapes 0] south_layer south_x0 south_x1 south_y0
  lassign [lindex $north_shapes 0] north_layer north_x0 north_x1 - north_y1
  incr pairs
  if {$south_y0 != [$die yMin] || $north_y1 != [$die yMax]} {
    puts "FAIL $name is not on the south edge or $twin not on the north edge"
    set failed 1
  }
  if {$south_layer ne $north_layer || $south_x0 != $north_x0 || $south_x1 != $north_x1} {
    puts "FAIL $name ($south_layer, x $south_x0 to $south_x1) is not under $twin ($north_layer, x $north_x0 to $north_x1)"
    set failed 1
  }
}
if {$pairs == 0} { set failed 1 }
puts "[expr {$failed ? {FAIL} : {PASS}}] $pairs north and south pin pairs"
exit $failed
