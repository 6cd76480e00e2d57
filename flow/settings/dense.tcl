# SAONE_VPU-DENSE
# The derivative's settings, read over the release's by flow/settings/variant.tcl, one group for each settings file.
# Everything not named here is the release's. doc/plan.rst (Derivative) derives the outline and the budget, and the
# run records of the derivative show what each setting was judged on.
switch -- $settings_group {
  platform {
    # The stages from the clock tree on time the gates as sign-off does, and those from routing extract in its engine.
    set signoff_correlation 1
  }
  floorplan {
    # 358 rows of 0.27 um by 2,685 sites of 0.054 um: a 144.990 x 96.660 um core and, with the release's margins, a
    # 148.230 x 98.820 um die (14,648 um2, 84.6% of release 1.0's), about 66.5% at the start.
    set core_width 144.990
    set core_height 96.660
    # make check-floorplan holds the layout to these rows and sites and to the die-area goal, not to the 56% start.
    set outline_check {358 2685 14723.0}
    # The pin edge keeps 3 um of rows free and the other sides 1 um, from the tracks that the release's routed layout
    # used in front of and beside each SRAM (plan: Derivative).
    set pin_keepout 3.0
    set macro_side_halo 1.0
    # Global placement holds the multiplier and the rows in front of copy A's pins, the release's hot spots, below
    # the rest of the block.
    set band_density_caps {multiplier 85}
    set pin_front_cap {10.0 85}
  }
  scan {
    # An eighth of the core width and a sixth of its height.
    set spare_pitch {18.12 16.11}
  }
  route {
    # Setup repair on global routes changes only the cells of the paths under 60 ps, so that it acts by this
    # threshold and not by whether a resizing of the whole netlist happens to be kept.
    set setup_margin 60
    set setup_repair_scope failing
    # Hold at the final extraction read at most 9.2 ps below this stage's estimate on the derivative (r20), so the
    # stage repairs hold to 10 ps and the ECO stage, on sign-off's extraction, the rest.
    set hold_margin 10
  }
  eco {
    # The ECO stage times as sign-off does, so a round runs where hold is under 9 ps, and repairs it to that margin,
    # which the block then keeps at sign-off.
    set round_below {0 9}
    set hold_margin 9
  }
}
