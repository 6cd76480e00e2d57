# SAONE_VPU
# The released block's settings for its layout from the RTL itself, read over the release's by
# flow/settings/variant.tcl, one group for each settings file. Everything not named here is the release's: the
# outline, the floorplan and the pin placement among them. Release 1.1.1's layout reads the release's settings alone.
switch -- $settings_group {
  platform {
    # The stages from the clock tree on time the gates as sign-off does, and those from routing extract in its engine.
    set signoff_correlation 1
  }
  scan {
    # The scan pins of chains 1 to 7 stay at the released abstract's offsets (base/1.1/pins.lef), and the chains are
    # cut around them.
    set scan_pin_x {1 9.900 2 26.364 3 45.516 4 68.172 5 85.068 6 106.620 7 144.204}
    # On the first layout legalization carried a flop of the channel between the register-file SRAMs 7 um west, from
    # chain 7's slice into chain 6's, so the chains are cut after legalization.
    set scan_cut_legal 1
  }
  route {
    # Setup repair on global routes changes only the cells of the paths under 60 ps, as in the later products.
    set setup_margin 60
    set setup_repair_scope failing
    # The speed grade's margin on the same outline and flow: hold on sign-off's extraction read at most 8.2 ps below
    # this stage's estimate there, so the stage repairs hold to 10 ps.
    set hold_margin 10
  }
  eco {
    # The ECO stage times as sign-off does, so a round runs where hold is under 9 ps, and repairs it to that margin.
    set round_below {0 9}
    set hold_margin 9
  }
}
