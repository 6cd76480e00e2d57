r16: release 1.1
================

Release 1.1 was built from commit ``c82ae47`` in a fresh clone with an empty
``build/``, on 4 flow threads, in one script that ran ``make signoff``, then
``make handoff``, then
``signoff run signoff/saone_vpu.toml --release --out build/signoff/release``.
It took 3,829 s in all.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - ``make signoff``: synthesis of the base to the 1.0 final database, the
       base check, the patch, GDS and views, the 1.1 synthesis, the whole
       sign-off run, ``make checks``, ``make check-floorplan``,
       ``make equiv``
     - 2,577
     - exit 0
   * - ``make handoff``
     - 10
     - exit 0
   * - ``signoff run --release``
     - 1,242
     - exit 0

A first clean run, of ``5ab7767``, was stopped after its sign-off run had
failed ``size`` and ``equiv``: ``make signoff`` had not built the 1.1
synthesized netlist that ``files.synth`` names. ``c82ae47`` makes the
target depend on it.

The base: ``PASS base: 1.0 netlist and final DEF``. Synthesis, floorplan,
placement, clock tree, routing and the final stage rebuilt release 1.0's
netlist and final DEF byte for byte (``7_final.def``, sha256
``3c9863b0...``, the DEF of r13 and r14). The patch stage then gave the
layout of r15 again: ``8_patch.def`` byte for byte (sha256
``0e9624e6...``), the same 12 spares and 31 rerouted nets, and a GDS that
differs from r15's only in the date fields of its library and structure
records.

The sign-off run inside ``make signoff`` ended::

  figures: bench_add512_cycles=9 bench_mul512_cycles=256 synth_cells=47803 die_area_um2=17321 core_area_um2=16632
    cell_area_um2=8329.2 wire_length_um=3.913e+05 power_mw=20.301 period_ns=1.25 setup_slack_ns=0.048299
    hold_slack_ns=0.008839 timed_endpoints=42912 exceptions=14 excepted_endpoints=604 max_delays_ns=1.25
  SIGNOFF PASS saone_vpu: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the release run::

  PASS  frozen       7 of 7 items passed, 362 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS saone_vpu: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs left mutants 6, 15 and 18 alive, as r15 did (27 of 30).

The project's own checks in the same make call::

  PASS base: 1.0 netlist and final DEF
  cfg_clk    ss         132       83.7       86.8       88.1      4.4  PASS
  clk        ss       10197      225.0      233.3      261.1     36.1  PASS
  clk        ff       10197      124.3      132.1      151.1     26.8  PASS
  PASS 92 north and south pin pairs in the LEF abstract
  PASS 767 pins of saone_vpu (2389 fields) and its size 161.19 x 107.46 against build/flow/views_base/saone_vpu.lef: 0 differences
  PASS SLVT share 1.34% (753 of 56127 logic cells), limit 28%
  PASS ss: 1408 port checks, largest difference 0.6 ps, limit 10 ps
  PASS tt: 1408 port checks, largest difference 0.4 ps, limit 10 ps
  PASS ff: 1408 port checks, largest difference 0.4 ps, limit 10 ps
  PASS saone_vpu_func_ss setup: 591 ports, largest difference to sign-off 0.001 ps (cfg_n_rdata[4]), limit 0.5 ps
  PASS saone_vpu_func_ss hold: 699 ports, largest difference to sign-off 0.001 ps (mem_rsp_rdata[35]), limit 0.5 ps
  (and the same, 700 setup and 699 hold ports at 0.001 ps, for func at TT and FF and shift at SS, TT and FF)
  PASS 767 pins (765 signal, 2 supply) with 855 shapes on M4, M5, M6, M7 match the DEF in name, direction, use, layer and rectangle
  PASS no shape on V7, M8, V8, M9, V9, Pad
  SCAN SHIFT PASS  8 chains, 3614 shift cycles, seed 1
  RESET X PASS  9355 samples over 886 clk and 110 cfg_clk cycles
  PASS check_floorplan
  Verdict: EQUIVALENT (exit 0)                        (1.1 synthesized netlist against the 1.1 RTL)
  spare_0_5_15 takes the name \u_config/halt$_SDFFE_PP0P_
  Verdict: EQUIVALENT (exit 0)                        (patched netlist against the 1.1 synthesized netlist)

``make compare-liberty-base`` in the same clone gave the figures of r15.
``make handoff`` wrote ``saone_vpu.gds``, ``saone_vpu.lef``,
``saone_vpu_ss.lib``, ``saone_vpu_tt.lib``, ``saone_vpu_ff.lib``,
``saone_vpu.v``, ``saone_vpu.spef``, ``saone_vpu_signoff.spef``, the six
``saone_vpu_MODE_CORNER.sdc``, ``vpu_model.c``, ``vpu_model.h``,
``interface.rst`` and ``integration.rst``, with ``SHA256SUMS``.

CI (``.ci/run`` from a fresh clone of ``5ab7767``, with an empty ``HOME``)
passed in 538 s; ``c82ae47`` changes only the ``signoff`` target, which CI
does not run.
