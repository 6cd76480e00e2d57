r14: release 1.0
================

Release 1.0 was built from commit ``f01eb48`` in a fresh clone with an empty
``build/``, on 4 flow threads, in one script that ran ``make signoff``, then
``make handoff``, then ``signoff run signoff/saone_vpu.toml --release``. It
took 2,502 s in all.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - ``make signoff``: synthesis to GDS and views, the whole sign-off run,
       ``make checks``, ``make check-floorplan``, ``make equiv``
     - 1,546
     - exit 0
   * - ``make handoff``
     - 6
     - exit 0
   * - ``signoff run --release``
     - 950
     - exit 0

The sign-off run inside ``make signoff`` ended::

  figures: bench_add512_cycles=9 bench_mul512_cycles=256 synth_cells=47857 die_area_um2=17321 core_area_um2=16632
    cell_area_um2=8329.2 wire_length_um=3.9119e+05 power_mw=20.3 period_ns=1.25 setup_slack_ns=0.048299
    hold_slack_ns=0.008837 timed_endpoints=42910 exceptions=14 excepted_endpoints=600 max_delays_ns=1.25
  SIGNOFF PASS saone_vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the release run::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS saone_vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same make call::

  clk        ss       10197      225.0      233.3      261.1     36.1  PASS
  clk        ff       10197      124.2      132.1      151.1     26.8  PASS
  PASS 92 north and south pin pairs in the LEF abstract
  PASS SLVT share 1.34% (753 of 56127 logic cells), limit 28%
  PASS ff: 1408 port checks, largest difference 0.4 ps, limit 10 ps
  PASS func ff: 705 ports, 1408 slacks, hand-off against committed in the final database, largest difference 0.000 ps
  PASS 767 pins (765 signal, 2 supply) with 855 shapes on M4, M5, M6, M7 match the DEF in name, direction, use, layer and rectangle
  PASS no shape on V7, M8, V8, M9, V9, Pad
  SCAN SHIFT PASS  8 chains, 3614 shift cycles, seed 1
  RESET X PASS  9355 samples over 886 clk and 110 cfg_clk cycles
  PASS check_floorplan
  Verdict: EQUIVALENT (exit 0)

The final DEF of the clean rebuild is byte for byte the one of r13. The
GDS differs only in the date fields of its library and structure records.
``make handoff`` wrote ``saone_vpu.gds``, ``saone_vpu.lef``,
``saone_vpu_ss.lib``, ``saone_vpu_tt.lib``, ``saone_vpu_ff.lib``,
``saone_vpu.v``, ``saone_vpu.spef``, ``saone_vpu_func.sdc``,
``saone_vpu_shift.sdc``, ``vpu_model.c``, ``vpu_model.h``,
``interface.rst`` and ``integration.rst``, with ``SHA256SUMS``.

CI (``.ci/run`` from a fresh clone of the same commit, with an empty
``HOME``) passed in 7 minutes 18 seconds.
