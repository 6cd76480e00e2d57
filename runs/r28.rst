r28: saone_vpu-lp, whole sign-off run, own checks, proofs and hand-off
=====================================================================

The power product's layout of r27 (try 2), built on 8 flow threads from the
1.1 RTL with ``VPU_LOW_POWER`` and ``flow/settings/lp.tcl``, judged by the
whole sign-off run of ``signoff/saone_vpu_lp.toml`` and the project's own
checks, then handed off by ``make handoff-lp``. The flow's files are those
of commit ``84b995e``; the RTL's assertions of ``42577f6`` leave both
netlists unchanged, and the whole run below read them.

Whole sign-off run
------------------

``make signoff-lp`` ended with 28 checks passed and ``record`` failing for
want of a row; ``signoff run signoff/saone_vpu_lp.toml --record`` then
wrote the row (15 figures)::

  figures: bench_add512_cycles=9 bench_mul512_cycles=256 synth_cells=46282 die_area_um2=17321 core_area_um2=16632
    cell_area_um2=8158.4 wire_length_um=3.9099e+05 power_mw=14.821 period_ns=1.25 setup_slack_ns=0.060255
    hold_slack_ns=0.004514 timed_endpoints=42990 exceptions=14 excepted_endpoints=608 max_delays_ns=1.25
  SIGNOFF PASS saone_vpu-lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals: ``power_mw`` 14.821 against at most 17.25, ``leakage_power_mw``
0.96299 against at most 0.973, ``core_area_um2`` 16,632.1 and
``die_area_um2`` 17,321.5 (the released outline), 9 cycles a 512-bit
addition and 256 a multiply. Among the checks:

* ``slack`` (36 items): setup at SS +60.3 ps in ``func`` (``ess[0]`` to
  ``result_exponent[19]`` in the load-store unit), +233.0 ps at TT,
  +320.6 ps at FF; in ``shift`` +333.1 ps at SS; hold +20.8, +10.6 and
  +4.5 ps at SS, TT and FF in both modes. The new gates' enables are timed
  with setup at SS; the worst, a product slot gate's, has +60.5 ps.
* ``clocks`` (16): 10,324 clock pins; port registers within 13.3 ps of the
  mean arrival at SS; clock-pin slew 25.9 ps at TT.
* ``power``: 14.82 mW at SS in the workload, of which the SRAMs 10.87 mW
  (9.0 stated); ``ir``: ``VDD`` 0.377% (2.38 mV) and ``VSS`` 0.353%
  (2.22 mV), both at the first staging SRAM, within 2%.
* ``electrical`` (13), ``routing`` (M2 to M7, 0 opens, shorts or rule
  violations), ``drc`` (0 on its own deck over 38 of 187 windows; 18,758
  markers of the kit's stock rules, not judged), ``lvs`` (7).
* ``equiv`` and ``rtl`` against the product's own RTL (the define on),
  ``gatesim`` (22 runs on the synthesized and the final netlist), ``bench``
  (15), ``coverage`` (99.66% lines, 98.92% branches), ``mutants`` drawn from
  the product's sources: 28 of 30 caught (93.3%), control 20 of 20.
  Survivors 7 (``forward_data[54]`` stuck at 1 in the register file) and 25
  (``!rst_n`` stuck at 0 in the load-store unit's gate enable) are in
  logic that the define does not change; no mutant fell in the new gating.
* ``sdc`` (21), ``constrained`` (19), ``crossings`` (7), ``exceptions``
  (3) in both modes, with the same SDC files as the release.

Own checks
----------

On sign-off's extraction, in ``make signoff-lp`` and again after the
recorded run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-clocks``: ``clk`` over 10,198 sinks (flops, the gates' loads
       and the 12 SRAM clock pins)
     - SS 223.6 / 237.0 / 269.8 ps (earliest, mean, latest), skew 46.2 ps;
       FF 124.9 / 134.3 / 154.5 ps, skew 29.6 ps; ``cfg_clk`` SS 86.7 ps
       mean, skew 2.1 ps
   * - ``check-views``: the three Liberty models against flat timing
     - 1,441 arcs each; largest difference 1.0 ps (SS), 0.6 ps (TT),
       0.5 ps (FF), limit 10 ps
   * - ``check-handoff-sdc``: six files, one per mode and corner
     - within 0.001 ps of sign-off's port slacks
   * - ``check-lef``, ``check-pins-release``
     - 767 pins on M4 to M7 match the DEF; against the released abstract
       (``base/1.1/pins.lef``): 0 differences
   * - ``check-pins``, ``check-slvt``, ``check-floorplan``
     - 92 north and south twins; SLVT 0.73% (395 of 54,397 logic cells);
       390 rows by 2,925 sites, die 17,321.5 um2, start 55.11%
   * - ``scan-test``, ``reset-x-test``
     - 8 chains shift, 3,616 shift cycles; no output unknown after either
       reset (9,355 samples)
   * - ``equiv-layout``: the final netlist against the product's RTL
     - ``EQUIVALENT`` (exit 0), ``scan_en`` at 0
   * - ``equiv-gating``: each gated unit against itself with the define off,
       the SRAM models as logic
     - ``EQUIVALENT`` for the register file, load-store unit, multiplier,
       sequencer and configuration unit; 1 m 48 s in all

The gating proof compares every output of a unit from the first clock,
from every start state, with ``scan_en`` at 0 and the new gates taken as
the enables they stand for. It pairs no register one to one: that form,
which would show each register's value kept, ended undecided on every unit,
since the equivalence tool lists a gate's latch that only one side has as a
register without a partner (``tools/README.rst``). What the proof therefore
does not cover is a gated register whose value no output reads: in the
multiplier 22 such bits, 8 of them in ``slot_job``. In its place, the RTL
asserts for each operand entry, skid register, ``cmdcnt`` and
``hold_rdata`` that it loads where its hold multiplexer loaded and holds
otherwise, and for each register-file macro that its read gate is open
whenever it reads; every testbench run checks them. The same assertions on
the product slots and tails passed in the simulator but failed in sign-off's
bench simulator at the first multiply, on slot 1, with every run's results
correct; they are not in the RTL, and those groups rest on the unit's
proof. The proof was seen failing on four broken copies of the RTL, and the
assertions on one (an operand entry gated by its neighbour's enable).

Power beside the release
------------------------

Sign-off's per-instance power by class (``make power-breakdown-lp``), in
mW at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - ``saone_vpu`` cells
     - total
     - leakage
     - ``saone_vpu-lp`` cells
     - total
     - leakage
   * - SRAM stated
     - 6
     - 9.000
     -
     - 6
     - 9.000
     -
   * - SRAM Liberty
     - 6
     - 5.403
     - 0.773
     - 6
     - 1.868
     - 0.773
   * - flops
     - 10,249
     - 3.363
     - 0.048
     - 10,250
     - 1.990
     - 0.057
   * - clock buffers
     - 578
     - 1.546
     - 0.019
     - 702
     - 1.016
     - 0.025
   * - logic
     - 37,365
     - 0.654
     - 0.092
     - 35,790
     - 0.619
     - 0.063
   * - repair buffers
     - 3,625
     - 0.190
     - 0.018
     - 3,638
     - 0.169
     - 0.010
   * - clock gates
     - 22
     - 0.065
     - 0.012
     - 60
     - 0.107
     - 0.027
   * - hold buffers
     - 2,618
     - 0.044
     - 0.005
     - 2,287
     - 0.016
     - 0.003
   * - spares, port buffers, ties
     - 1,670
     - 0.036
     - 0.004
     - 1,670
     - 0.037
     - 0.005
   * - total
     -
     - 20.301
     - 0.973
     -
     - 14.821
     - 0.963

The design now controls 5.05 mW where it controlled 10.53. The SRAM clock
pins fell from 4.62 to 1.09 mW: each register-file macro from 1.020 to
0.25 to 0.26 mW, each staging macro from 0.273 to 0.034 mW. The multiplier's
flops fell from 2.21 to 0.96 mW and the sequencer's from 0.51 to 0.40 mW;
the clock tree, whose gated branches now stop, from 1.55 to 1.02 mW. The 38
new gates draw 0.04 mW. Leakage by flavor: SLVT 395 cells 0.053 mW, LVT
2,430 cells 0.045 mW, RVT 51,572 cells 0.091 mW, the SRAMs 0.773 mW. Of the
SLVT leakage, 26 uW is the 47 clock gates that the tree stage sizes to
``ICGx8DC`` SLVT.

Cells by class
--------------

``make cell-classes``, from each product's floorplan and final databases
(cells and um2):

.. list-table::
   :header-rows: 1

   * - Product
     - synthesized
     - clock buffers
     - hold buffers
     - repair buffers
     - placed
   * - ``saone_vpu``
     - 47,847 / 7,635.9
     - 578 / 88.3
     - 2,586 / 211.4
     - 3,625 / 256.3
     - 59,230 / 8,419.7
   * - ``saone_vpu-dense``
     - 47,793 / 7,636.6
     - 583 / 90.7
     - 4,608 / 365.3
     - 3,034 / 227.8
     - 60,440 / 8,546.7
   * - ``saone_vpu-900``
     - 48,094 / 7,649.4
     - 604 / 92.4
     - 3,321 / 269.3
     - 3,469 / 260.8
     - 60,060 / 8,509.0
   * - ``saone_vpu-lp``
     - 46,272 / 7,484.0
     - 702 / 103.0
     - 2,255 / 139.7
     - 3,638 / 273.0
     - 57,500 / 8,248.9

Placed counts every cell but fillers and the SRAMs, taps (3,103 or 2,909)
and 576 spares included. The power product has 124 more clock buffers than
the release, the subtrees below its 38 new gates, and 331 fewer hold
buffers, of smaller delay cells.

Hand-off
--------

``make handoff-lp`` wrote ``build/handoff_lp``: the GDS, the LEF abstract,
Liberty at SS, TT and FF, the final netlist, sign-off's SPEF, the SDC of
each mode and corner, the reference model, the interface and integration
notes and ``SHA256SUMS``. ``make picture-lp`` wrote ``doc/layout_lp.png``.
