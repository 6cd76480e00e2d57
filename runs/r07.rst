r07: hold margin after global route
===================================

The sign-off run of r05 passed with +6.9 ps of hold at FF, on the
configuration input ``cfg_s_wdata[21]`` into its input register. The route
stage repaired hold to a margin of 10 ps in the flow's own extraction, and
sign-off's extraction reads a few ps less. Flat timing of the chip reads hold
a few ps worse again than the block alone, so 6.9 ps leaves too little. The
route stage's hold margin went from 10 to 20 ps (``flow/settings/route.tcl``),
and the stages from route on ran again on the same clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - margin 10 ps (r05)
     - margin 20 ps
   * - hold WNS, flow extraction after route
     - +5.9 ps
     - +13.3 ps
   * - hold WNS at FF, sign-off
     - +6.9 ps (``cfg_s_wdata[21]``)
     - +11.7 ps (scan input of ``u_adder/order_exp_larger[11]``)
   * - hold WNS at SS, sign-off
     - +28.2 ps
     - +40.7 ps
   * - setup WNS at SS, sign-off
     - +154.9 ps
     - +155.2 ps
   * - placed cells
     - 58,597
     - 60,374
   * - cell area
     - 8,738 um2
     - 8,865 um2
   * - router markers
     - 0
     - 0
   * - ``clk`` skew over all sinks, SS
     - 74.7 ps
     - 75.7 ps

The margin cost 1,777 buffers, all inside the frozen outline, far below
the repair's limit of 30% of cells. The repair works on global-route
parasitics, so after detailed routing the flow's extraction reads 13.3 ps
and sign-off's 11.7 ps, not the full 20. The whole sign-off run on commit ``ef9eac0``
passed again (``SIGNOFF PASS``), with the figures now in
``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed
    setup/func/SS  0.15519 ns, u_multiplier/m2_rows[112]$_DFFE_PP_/QN to u_multiplier/m3_product[91]$_DFFE_PP_/D
    hold/func/FF   0.011702 ns, u_adder/cmd_meta_b[12]$_DFFE_PP_/QN to u_adder/order_exp_larger[11]$_DFFE_PP_/SI
  PASS  drc          drc_violations 0 (19,420 stock markers not judged)
  PASS  mutants      90 % (at least 85), 27 of 30 caught

The project's own checks (``make checks``, ``make check-floorplan``,
``make equiv``) all passed on this layout.
