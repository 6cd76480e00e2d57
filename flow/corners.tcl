set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM

# LIBRARIES BY CORNER
# The SRAM views exist at the typical corner only, so the same file is read at
# every corner and the SDC derates it.
proc read_corner_libraries {corner tag} {
  global library_dir
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach sram {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $library_dir/$sram.lib
  }
}

if {![info exists corners]} {
  set corners {ss SS ff FF}
}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  read_corner_libraries $corner $tag
}
