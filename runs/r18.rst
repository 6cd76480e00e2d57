r18: release 1.1.1
==================

Release 1.1.1 was built from commit ``0e013e7`` in a fresh clone with an
empty ``build/``, on 4 flow threads, in one script that ran
``make signoff``, then ``make handoff``, then
``signoff run signoff/saone_vpu.toml --release --out build/signoff/release``.
It took 4,138 s in all.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - ``make signoff``: synthesis of the base to the 1.0 final database, the
       base check, the patch, GDS, the 1.1 synthesis, the whole sign-off run,
       then the views on its extraction, ``make checks``,
       ``make check-floorplan``, ``make equiv``
     - 3,123
     - exit 0
   * - ``make handoff``
     - 13
     - exit 0
   * - ``signoff run --release``
     - 1,002
     - exit 0

``make signoff`` took 546 s more than in r16. Its arc-by-arc
``check-views`` takes about nine minutes, the three corners side by side.

The layout: ``PASS base: 1.0 netlist and final DEF``, and the patch stage
gave ``8_patch.def`` byte for byte as in r15 and r16 (sha256
``0e9624e6...``). The hand-off's LEF, netlist and six SDC files are byte
for byte those of release 1.1's hand-off (r16); the GDS differs only in its
date fields, and the three Liberty models are new.

The sign-off run inside ``make signoff`` ended::

  figures: bench_add512_cycles=9 bench_mul512_cycles=256 synth_cells=47803 die_area_um2=17321 core_area_um2=16632
    cell_area_um2=8329.2 wire_length_um=3.913e+05 power_mw=20.301 period_ns=1.25 setup_slack_ns=0.048299
    hold_slack_ns=0.008839 timed_endpoints=42912 exceptions=14 excepted_endpoints=604 max_delays_ns=1.25
  SIGNOFF PASS saone_vpu: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the release run::

  PASS  frozen       7 of 7 items passed, 474 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS saone_vpu: 30 passed; not applicable: antenna, rebuilt, levels, faults

Mutants 6, 15 and 18 survived, as in r15 and r16 (27 of 30).

The models against flat timing on sign-off's extraction (``make check-views``)::

  PASS ss: 1441 arcs (func 1409, shift 32), largest difference 0.7 ps at scan_out[1] max_clock_to_output clk (shift), limit 10 ps
  PASS tt: 1441 arcs (func 1409, shift 32), largest difference 0.5 ps at mem_req_wdata[45] max_clock_to_output clk (func), limit 10 ps
  PASS ff: 1441 arcs (func 1409, shift 32), largest difference 0.4 ps at mem_req_addr[0] max_clock_to_output clk (func), limit 10 ps

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs
     - Largest difference (ps)
     - At
   * - SS
     - 1,441
     - 0.7
     - ``scan_out[1]`` maximum clock-to-output, shift
   * - TT
     - 1,441
     - 0.5
     - ``mem_req_wdata[45]`` maximum clock-to-output, func
   * - FF
     - 1,441
     - 0.4
     - ``mem_req_addr[0]`` maximum clock-to-output, func

The other own checks in the same make call, on sign-off's extraction where
they time::

  clock      corner   sinks   earliest       mean     latest     skew  result
  cfg_clk    ss         132       84.2       86.4       87.7      3.6  PASS
  clk        ss       10197      228.3      235.8      265.2     36.9  PASS
  cfg_clk    ff         132       47.3       49.1       50.2      2.9  PASS
  clk        ff       10197      125.8      133.7      153.5     27.7  PASS
  PASS saone_vpu_func_ss setup: 591 ports, largest difference to sign-off 0.001 ps (cfg_n_rdata[4]), limit 0.5 ps
  PASS saone_vpu_func_ss hold: 699 ports, largest difference to sign-off 0.001 ps (mem_rsp_rdata[35]), limit 0.5 ps
  PASS base: 1.0 netlist and final DEF
  PASS SLVT share 1.34% (753 of 56127 logic cells), limit 28%
  PASS 767 pins of saone_vpu (2389 fields) and its size 161.19 x 107.46 against build/flow/views_base/saone_vpu.lef: 0 differences
  PASS 92 north and south pin pairs in the LEF abstract

and all six hand-off SDC files within 0.001 ps, the floorplan check, both
equivalence steps (``EQUIVALENT``), the LEF abstract check, and the scan
shift and four-state reset tests of the patched netlist::

  SCAN SHIFT PASS  8 chains, 3614 shift cycles, seed 1
  RESET X PASS  9355 samples over 886 clk and 110 cfg_clk cycles

``make handoff`` printed the three corners' parasitics checksums, found them
equal and carried one file, ``saone_vpu_signoff.spef``; the flow's own
extraction is no longer in the hand-off, whose ``SHA256SUMS`` lists 17
files.
