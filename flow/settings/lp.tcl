# SAONE_VPU-LP
# The power product's settings, read over the release's by flow/settings/variant.tcl, one group for each settings
# file. Everything not named here is the release's: the outline, the floorplan and the pin placement among them.
# doc/plan.rst (Power recovery) gives the budget, and the product's run records show what each setting was judged on.
switch -- $settings_group {
  platform {
    # The stages from the clock tree on time the gates as sign-off does, and those from routing extract in its engine.
    set signoff_correlation 1
    # Hold repair may use the kit's RVT delay cells, which it takes in place of chains of buffers (about 9% fewer
    # cells on this layout's tree database at a 25 ps margin).
    set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    # The clock gates that the tree stage sizes up stay out of SLVT. An SLVT ICGx8DC leaks about 0.6 uW at SS against
    # 0.1 uW in LVT, and 47 of them held 27 uW of the leakage, which missed its goal by 2 to 4 uW.
    lappend dont_use ICG*_ASAP7_75t_SL
  }
  floorplan {
    # The released outline, so make check-floorplan holds the rows, sites and die area, not the 56% start.
    set outline_check {390 2925 17321.5}
    # Without the hold multiplexers the multiplier has about 1,200 cells fewer, the bands sized from the mean density
    # widen, and the load-store band reached into the register file's copy B column. A lower density share for the
    # multiplier band keeps copy B in the adder band.
    set multiplier_density_share 0.85
  }
  scan {
    # The scan pins of chains 1 to 7 stay at the released abstract's offsets (base/1.1/pins.lef), and the chains are
    # cut around them.
    set scan_pin_x {1 9.900 2 26.364 3 45.516 4 68.172 5 85.068 6 106.620 7 144.204}
  }
  cts {
    # Each SRAM clock pin has a gate of its own, which the SRAM clock step places beside the macro with the pin's
    # buffer and aims at the neighbouring registers' mean arrival.
    set sram_pin_gates 1
    # Each pin's buffer is the size the release gives every SRAM clock pin.
    set sram_clock_buffers BUFx16f_ASAP7_75t_L
  }
  route {
    # Setup repair on global routes changes only the cells of the paths under 60 ps, as in the later products.
    set setup_margin 60
    set setup_repair_scope failing
    # On the first layout hold on sign-off's extraction read within 0.2 ps of this stage's estimate in the median and
    # up to 17 ps below it at the staging SRAMs' data pins, so the stage pads hold to 5 ps and leaves the rest to the
    # ECO stage, which times on sign-off's extraction.
    set hold_margin 5
  }
  eco {
    # The ECO stage's extraction equals sign-off's at every endpoint, so it repairs hold to 3 ps where hold is under
    # that, and sign-off reads the same.
    set round_below {0 3}
    set hold_margin 3
    # SLVT and LVT logic cells go to RVT where every path through them keeps 40 ps of setup on sign-off's
    # extraction, for the leakage goal. This stage times as sign-off does, so setup at sign-off stays above the
    # margin.
    set vt_recovery_margin 40
  }
}
