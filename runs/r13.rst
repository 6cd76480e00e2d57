r13: sign-off at B = 16
=======================

The whole sign-off run on commit ``5365e6b``, with ``--record``, took 22
minutes on 8 jobs and passed. Its figures replaced the B = 32 ones in
``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed, 335 s
  PASS  ir           2 of 2 items passed, 1271 s
  PASS  mutants      2 of 2 items passed, 1314 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: bench_add512_cycles=9 bench_mul512_cycles=256 synth_cells=47857 die_area_um2=17321 core_area_um2=16632
    cell_area_um2=8329.2 wire_length_um=3.9119e+05 power_mw=20.3 period_ns=1.25 setup_slack_ns=0.048299
    hold_slack_ns=0.008837 timed_endpoints=42910 exceptions=14 excepted_endpoints=600 max_delays_ns=1.25
  SIGNOFF PASS saone_vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst paths::

  setup/func/SS   0.048299 ns, u_multiplier/r_k[3]$_DFFE_PP_/QN to u_multiplier/cmp_zero$_DFFE_PP_/D
  hold/func/FF    0.008837 ns, cfg_s_wdata[7] to u_config/req_wdata[7]$_DFF_P_/D
  setup/shift/SS  0.59402 ns, u_config/cross_select[2]$_DFFE_PP_/QN to u_config/cmdcnt[3]$_SDFFE_PP0P_/D
  drop/VDD        0.43381 % (at most 2), 2.73 mV at u_lsu/g_stage[0].u_sram.u_macro
  drop/VSS        0.4554 % (at most 2), 2.87 mV at u_regfile/g_copy[1].g_bank[0].u_sram.u_macro

.. list-table::
   :header-rows: 1

   * - Figure
     - B = 32 (r07)
     - B = 16
   * - setup WNS at SS (ps)
     - +155.2
     - +48.3
   * - hold WNS at FF (ps)
     - +11.7
     - +8.8
   * - synthesized cells
     - 50,503
     - 47,863
   * - placed cells
     - 60,374
     - 56,127 (576 spares)
   * - cell area (um2)
     - 8,865
     - 8,329
   * - die (um2)
     - 17,939
     - 17,321
   * - power at SS (mW)
     - 22.5
     - 20.3
   * - ``clk`` skew at SS over all sinks (ps)
     - 75.7
     - 36.1
   * - mutants caught
     - 27 of 30
     - 28 of 30

The project's own checks passed on this layout (``make checks``,
``make check-floorplan``, ``make equiv``), and ``make hold-correlation``
read sign-off's extraction at most 12.8 ps below the route stage's estimate
on the same endpoints, inside the 14 ps margin of r09.

Of the three mutants that survived at B = 32, number 15 (the multiplier's
operand load while invalid) is now caught. Numbers 6 and 18 survive as
before (r05).
