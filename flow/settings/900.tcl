# SAONE_VPU-900
# The speed grade's settings, read over the release's by flow/settings/variant.tcl, one group for each settings file.
# Everything not named here is the release's: the outline, the floorplan and the pin placement among them. doc/plan.rst
# (Speed grade) gives the budget, and the grade's run records show what each setting was judged on.
switch -- $settings_group {
  platform {
    # The stages from the clock tree on time the gates as sign-off does, and those from routing extract in its engine.
    set signoff_correlation 1
  }
  floorplan {
    # The released outline, so make check-floorplan holds the rows, sites and die area. The start follows the
    # netlist on that outline: 56.54% with the adder's run counts registered.
    set outline_check {390 2925 17321.5}
  }
  scan {
    # The scan pins of chains 1 to 7 stay at the released abstract's offsets (base/1.1/pins.lef), and the chains are
    # cut around them.
    set scan_pin_x {1 9.900 2 26.364 3 45.516 4 68.172 5 85.068 6 106.620 7 144.204}
  }
  route {
    # Setup repair on global routes changes only the cells of the paths under 60 ps, so that it acts by this
    # threshold and not by whether a resizing of the whole netlist happens to be kept.
    set setup_margin 60
    set setup_repair_scope failing
    # On the grade's first layout hold on sign-off's extraction read at most 8.2 ps below this stage's estimate
    # (median 0.2 ps), so the stage repairs hold to 10 ps and leaves every endpoint above 0 after extraction.
    set hold_margin 10
  }
  eco {
    # The ECO stage times as sign-off does, so a round runs where hold is under 9 ps, and repairs it to that margin,
    # which the block then keeps at sign-off.
    set round_below {0 9}
    set hold_margin 9
  }
}
