set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP FLOPS TO SCAN FLOPS
# The scan flop has two more pins than its twin, so each flop is rebuilt under its own name with the same nets.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_L$} $master_name -> drive]} {
    continue
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_L]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops to SDFH"

set unswapped [lsearch -all -inline -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^(DFF|DHL|DLL)}]
if {[llength $unswapped]} {
  error "scan swap: [llength $unswapped] sequential cells have no scan twin, first [lindex $unswapped 0]"
}
