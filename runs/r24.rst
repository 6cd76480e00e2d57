r24: saone_vpu-900, whole sign-off run, own checks and hand-off
================================================================

The speed grade's layout of r23 (try 2), built on 8 flow threads from the
1.1 RTL with ``flow/settings/900.tcl`` at 1,111 ps, judged by the whole
sign-off run of ``signoff/saone_vpu_900.toml`` and by the project's own
checks in ``make signoff-900``, then handed off by ``make handoff-900``.
The flow's files are those of commit ``312934e``.

Whole sign-off run
------------------

``make signoff-900`` ran the whole sign-off run; it ended with 28 checks
passed and ``record`` failing, because ``runs/signoff.csv`` had no row for
the grade yet. ``signoff run signoff/saone_vpu_900.toml --record`` then
wrote that row (15 figures)::

  figures: bench_add512_cycles=9 bench_mul512_cycles=256 synth_cells=48104 die_area_um2=17321 core_area_um2=16632
    cell_area_um2=8418.5 wire_length_um=3.9629e+05 power_mw=21.795 period_ns=1.111 setup_slack_ns=0.079884
    hold_slack_ns=0.011108 timed_endpoints=42914 exceptions=14 excepted_endpoints=604 max_delays_ns=1.111
  SIGNOFF PASS saone_vpu-900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals: ``period_ns`` 1.111 against at most 1.111 (the grade's own
goal), ``core_area_um2`` 16,632.1 against at most 16,632.2 and
``die_area_um2`` 17,321.5 against at most 17,321.5, 9 cycles a 512-bit
addition and 256 a multiply. Among the checks:

* ``slack`` (36 items): setup at SS +79.9 ps in ``func`` (``r_state[2]`` to
  ``r_exp[21]`` in the multiplier), +219.3 ps at TT, +270.4 ps at FF; in
  ``shift`` +366.4 ps at SS; hold +24.7, +19.4 and +11.1 ps at SS, TT and
  FF in both modes.
* ``sdc`` (21), ``constrained`` (19), ``crossings`` (7) and ``exceptions``
  (3) in both modes, with ``max_delays_ns`` 1.111: the reset and crossing
  bounds follow the functional period in ``shift`` too.
* ``clocks`` (16): registers on port paths within 11.3 ps of the mean
  arrival at SS (at most 55.6 ps, 5% of the period), clock-pin slew 29.2 ps
  at TT.
* ``electrical`` (13), ``routing`` (M2 to M7, 0 opens, shorts or rule
  violations over 58,508 nets), ``drc`` (0 on its own deck over 38 of the
  die's 187 windows; 18,833 markers of the kit's stock rules, not judged),
  ``lvs`` (7).
* ``equiv`` and ``rtl`` against the 1.1 RTL, ``gatesim`` (22), ``bench``
  (15), ``coverage`` (99.66% lines, 98.93% branches), ``mutants`` (90%,
  control 100%; mutants 6, 15 and 18 survive as in the release).
* ``power``: 21.79 mW at SS in the workload, 14.97 mW of it the SRAMs; the
  workload runs ``clk`` at 1.112 ns, the simulator's half period of 556 ps,
  against the SDC's 1.111 ns (within the check's 1%). ``ir``: ``VDD``
  0.445% (2.8 mV, at the first staging SRAM), ``VSS`` 0.476% (3.0 mV, at copy
  B's lower bank), within 2%.

Own checks
----------

In the same ``make signoff-900``, on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - pass: the released outline, 390 rows by 2,925 sites, 1.5:1, 56.11%
       starting utilization (within 0.5 points of 56%), macros and
       keep-outs, chains of equal length. Try 1 failed it (chains 32% apart,
       r23)
   * - ``check-clocks``
     - ``clk`` over 10,198 sinks: SS earliest 230.7, mean 239.5, latest
       270.7 ps, skew 40.0 ps; FF 127.7, 135.2, 156.3 ps, skew 28.6 ps.
       ``cfg_clk`` over 132 sinks: SS 85.0 to 88.1 ps, FF 47.9 to 50.5 ps
   * - ``check-pins``
     - 92 north and south pairs exact, in the database and the LEF
   * - ``check-pins-release``
     - 767 pins (2,389 fields) and the size 161.19 x 107.46 equal to the
       released abstract's (``base/1.1/pins.lef``); ``check-pins-placed-900``
       equal on the placed layout too. Seen failing: with ``scan_in[3]``
       moved by one M5 track (0.048 um) in the reference,
       ``make check-pins-placed-900`` failed with "pin scan_in[3] differs"
       (1 difference)
   * - ``check-slvt``
     - 3.96% (2,256 of 56,957 logic cells), limit 28%
   * - ``check-views``
     - 1,441 arcs a corner; largest difference 0.5 ps at SS
       (``cfg_s_rdata[1]``), 0.5 ps at TT (``mem_req_wdata[86]``), 0.4 ps at
       FF (``mem_req_wdata[72]``), limit 10 ps
   * - ``check-handoff-sdc``
     - all six files within 0.001 ps of sign-off's port slacks, setup and
       hold; the files declare ``clk`` at 1,111 ps in ``func`` and 10 ns in
       ``shift``, with the bounds at 1,111 ps
   * - ``check-lef``
     - size, 767 pins on M4 to M7 matching the DEF, M1 to M7 obstructed, no
       shape above M7
   * - ``equiv-layout``
     - final netlist EQUIVALENT to the 1.1 RTL
   * - ``scan-test``, ``reset-x-test``
     - 8 chains shift (3,616 shift cycles, seed 1); no control output
       unknown after reset (9,355 samples)

Hold correlation and hold buffers
---------------------------------

``make hold-correlation-900`` on this layout (9,221 endpoints under 30 ps at
the route stage): sign-off's extraction read at most 6.76 ps below the route
stage's estimate (``u_config/req_wdata[24]``), 0.1% of the endpoints
4.00 ps, median 0.24 ps. Hold buffers by margin: the clock-tree stage's
repair to 0 ps added 905, the route stage's 10 ps margin 1,439, and the ECO
stage's round to 9 ps on sign-off's extraction 977, 3,321 in the final
count by class below.

Cells by class
--------------

``make cell-classes`` (cells and um2, from the floorplan and final
databases):

.. list-table::
   :header-rows: 1

   * - Class
     - ``saone_vpu``
     - ``saone_vpu-dense``
     - ``saone_vpu-900``
   * - synthesized (scan-swapped)
     - 47,847 / 7,635.9
     - 47,793 / 7,636.6
     - 48,094 / 7,649.4
   * - kept as synthesized
     - 47,576 / 7,636.0
     - 47,636 / 7,644.4
     - 47,237 / 7,599.5
   * - resized or another threshold
     - 13,918
     - 6,240
     - 16,430
   * - clock buffers
     - 578 / 88.3
     - 583 / 90.7
     - 604 / 92.4
   * - hold buffers
     - 2,586 / 211.4
     - 4,608 / 365.3
     - 3,321 / 269.3
   * - repair buffers
     - 3,625 / 256.3
     - 3,034 / 227.8
     - 3,469 / 260.8
   * - remapped logic
     - 92 / 10.0
     - 0 / 0
     - 656 / 60.9
   * - port buffers, ties, spares, taps
     - 706, 388, 576, 3,103
     - 706, 388, 576, 2,909
     - 706, 388, 576, 3,103
   * - placed (fillers and SRAMs aside)
     - 59,230 / 8,419.7
     - 60,440 / 8,546.7
     - 60,060 / 8,509.0

The grade's synthesis mapped 301 cells more than the 1.1 netlist at
1,250 ps (the derivative's column; the release's is the 1.0 RTL); its layout remapped 656 cells of logic on the tightest cones and
resized or re-thresholded 16,430. It has 735 hold buffers more than the
release: its SLVT cells and faster paths shorten early arcs at FF, and the
ECO round keeps 9 ps on sign-off's extraction.

Threshold flavors, leakage and power
------------------------------------

``scripts/power_by_flavor.py`` on sign-off's per-instance power at SS
(the SRAMs' stated 1.5 mW each comes on top of their row; the script fails
on a table without per-instance leakage, as ``scripts/pin_reference.py``
fails on a file without the macro, both seen on such a file):

.. list-table::
   :header-rows: 1

   * - Product
     - SLVT cells (share)
     - SLVT leakage
     - all leakage
     - power (sign-off)
   * - ``saone_vpu``
     - 753 (1.34%)
     - 0.060 mW
     - 0.973 mW
     - 20.3 mW
   * - ``saone_vpu-dense``
     - 1,832 (3.18%)
     - 0.166 mW
     - 1.236 mW
     - 20.8 mW
   * - ``saone_vpu-900``
     - 2,256 (3.96%)
     - 0.190 mW
     - 1.135 mW
     - 21.8 mW

The grade's 21.8 mW is about the plan's 21.7 mW for the clock's rise, and
its SLVT cells leak 0.13 mW more than the release's; the SRAMs' stated 1.5 mW each
is not scaled with the clock.

Density
-------

Free-row density of the final layout (``scripts/band_density.py`` on
``7_final.def``): block 0.641, control 0.654, multiplier 0.619, adder 0.655,
load-store 0.670, 10 um in front of copy A 0.647; the release ends at
0.634 (multiplier 0.617, front of copy A 0.651). Start 0.582 (the release
0.581).

Hand-off
--------

``make handoff-900`` wrote ``build/handoff_900``: the GDS, the LEF, Liberty
at SS, TT and FF, the netlist, sign-off's SPEF (shown equal at the three
corners), the six SDC files, the reference model and the interface and
integration notes, 17 files with ``SHA256SUMS``. The layout picture is
``doc/layout_900.png`` (``make picture-900``).
