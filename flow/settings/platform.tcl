set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# LIBRARY VIEWS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor {L R SL} { string cat $platform_dir/lef/asap7sc7p5t_28_ $flavor _1x_220121a.lef }]
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set slow_libs {}
foreach flavor {L R SL} {
  foreach group {AO SIMPLE OA} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_211120.lib.gz
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}VT_SS_nldm_220122.lib.gz
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
}

# CELL CHOICE
# Repair may use every flavor, but never the weak x1p/xp cells, latches or cells without a scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx*}
set tap_master TAPCELL_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L
set tie_high TIEHIx1_ASAP7_75t_L

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# SIGN-OFF CORRELATION
# The router's own extraction reads setup up to 25 ps and hold up to 13 ps from sign-off's on the same layout, and its
# timer takes the inputs of a gate as switching together where sign-off's takes them one by one. A new layout sets
# signoff_correlation to 1, so that the stages from the clock tree on time the gates as sign-off does, and those from
# routing on extract in sign-off's engine with the platform's cut resistances. Releases 1.0 and 1.1 were built with 0.
set signoff_correlation 0
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}   ;# ohms per cut

set settings_group platform
source flow/settings/variant.tcl
