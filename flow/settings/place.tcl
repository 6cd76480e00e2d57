# GLOBAL PLACEMENT
set place_density 0.62
set layer_adjustment 0.25
set place_options {}                      ;# more options of the second, incremental pass

# THRESHOLD MIX
set slvt_share_limit 0.28
set slvt_suffix _ASAP7_75t_SL
set slvt_fallback_suffix _ASAP7_75t_L     ;# the swap back goes to LVT, which has the same footprint

# SPARE CELLS
# One group of this mix stands at every point of the grid that clears the macros and their keep-outs. The flop joins
# the scan chains like every other flop. It is the RVT flop of the least drive, so hold repair has no slower twin to
# swap it to. On a short chain link, hold repair had moved LVT spare flops to RVT.
set spare_mix {
  NAND2x1_ASAP7_75t_L  3
  NOR2x1_ASAP7_75t_L   3
  INVx2_ASAP7_75t_L    2
  BUFx2_ASAP7_75t_L    2
  AOI21x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  AOI22x1_ASAP7_75t_L  1
  SDFHx1_ASAP7_75t_R   1
}
set spare_pitch {19.74 17.55}             ;# um in x and y, an eighth of the core width and a sixth of its height
set spare_group_width 2.16                ;# um, a group fills rows of this width
set spare_clearance 2.0                   ;# um from a macro's halo or pin keep-out to a group
set spare_tie_fanout 16                   ;# spare inputs on one tie cell

set settings_group place
source flow/settings/variant.tcl
