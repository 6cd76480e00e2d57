# STRAPS
# Width, pitch and offset in um. M7 straps are the block's supply pins and cross the chip's M8 straps, which are taken
# to run every 10.8 um for each rail.
set rail_width 0.018
set mesh_m5 {0.12 5.4 0.30}
set mesh_m6 {0.288 5.4 0.513}
set straps_m7 {0.544 10.8 1.0}
set macro_m5 {0.12 2.16 0.50}                   ;# over the SRAMs' M4 supply pins
# The M6 to M7 vias need a wider cut pitch than the grid generator uses, or V6 spacing fails.
set cut_pitch_m6_m7 {0.08 0.08}

set settings_group pdn
source flow/settings/variant.tcl
