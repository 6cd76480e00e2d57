set block [ord::get_db_block]
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} { lappend names [$bterm getName] }
    }
  }
  lsort -dictionary $names
}
proc on_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}
proc side_pin {name side y layer} {
  set offset [expr {$layer eq "M4" ? 0.012 : 0.016}]
  set pitch [expr {$layer eq "M4" ? 0.048 : 0.064}]
  set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
  set x [expr {$side eq "west" ? $::pin_length / 2 : $::die_width - $::pin_length / 2}]
  place_pin -pin_name $name -layer $layer -location [list $x [on_track $y $offset $pitch]] \
    -pin_size [list $::pin_length $width] -force_to_die_boundary
}
proc spread {names side y0 y1} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($y1 - $y0) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    side_pin $name $side [expr {$y0 + $index * $step}] [lindex $::side_layers_h [expr {$index % 2}]]
    incr index
  }
}
proc twin_pins {south north x} {
  set x [expr {0.012 + ceil(($x - 0.012) / 0.048 - 1e-6) * 0.048}]
  place_pin -pin_name $south -layer $::side_layers_v -location [list $x [expr {$::pin_length / 2}]] \
    -pin_size [list 0.024 $::pin_length] -force_to_die_boundary
  place_pin -pin_name $north -layer $::side_layers_v -location [list $x [expr {$::die_height - $::pin_length / 2}]] \
    -pin_size [list 0.024 $::pin_length] -force_to_die_boundary
}

# WEST EDGE
# The clock group is centred on the edge, with clk in the middle, where the clock tree starts.
lassign $west_groups command_group clock_group response_group
set clock_names [port_names $clock_group]
set clock_names [concat clk [lsearch -all -inline -not -exact $clock_names clk]]
set middle [expr {$die_height / 2}]
set pitch 0.4
set index 0
foreach name $clock_names {
  set offset [expr {($index + 1) / 2 * $pitch * ($index % 2 ? -1 : 1)}]
  side_pin $name west [expr {$middle + $offset}] [lindex $side_layers_h [expr {$index % 2}]]
  incr index
}
set clock_span [expr {([llength $clock_names] / 2 + 2) * $pitch}]
spread [port_names $command_group] west $side_pin_margin [expr {$middle - $clock_span}]
spread [port_names $response_group] west [expr {$middle + $clock_span}] [expr {$die_height - $side_pin_margin}]

# EAST EDGE
lassign $east_groups request_group response_group
spread [port_names $request_group] east $side_pin_margin [expr {$middle - 1.0}]
spread [port_names $response_group] east [expr {$middle + 1.0}] [expr {$die_height - $side_pin_margin}]

# CONFIGURATION CHAIN
# Every north pin sits on the track of its south twin, so stacked instances meet by abutment.
set x [expr {[lindex $chain_pin_range 0] + 0.012}]
foreach south [port_names {cfg_s_*}] {
  regsub {^cfg_s_} $south cfg_n_ north
  twin_pins $south $north $x
  set x [expr {$x + $chain_pin_pitch}]
}
if {$x - $chain_pin_pitch + 0.012 > [lindex $chain_pin_range 1]} {
  error "pins: the configuration chain needs [format %.2f [expr {$x - [lindex $chain_pin_range 0]}]] um"
}

# SCAN CHAINS
# Chain 0 holds the cfg_clk flops, just west of the configuration pins. Chains 1 and up are spread evenly here, and the
# stitch after global placement moves each pair over the slice of flops that its chain takes.
twin_pins {scan_in[0]} {scan_out[0]} $scan_zero_x
set core_chains [expr {$scan_chains - 1}]
set first_x [expr {[lindex $chain_pin_range 1] + 2 * $chain_pin_pitch}]
set step [expr {($core_x1 - $first_x) / $core_chains}]
for {set chain 1} {$chain <= $core_chains} {incr chain} {
  twin_pins "scan_in\[$chain\]" "scan_out\[$chain\]" [expr {$first_x + ($chain - 0.5) * $step}]
}
