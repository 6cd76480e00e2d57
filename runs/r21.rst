r21: saone_vpu-dense, whole sign-off run and own checks
=======================================================

The derivative's layout of r20 (try 2), built on 8 flow threads from the
1.1 RTL with ``flow/settings/dense.tcl``, judged by the whole sign-off run
of ``signoff/saone_vpu_dense.toml`` and by the project's own checks in
``make signoff-dense`` (commit ``96caf63``, the checks' fixes in
``cc256f9``). A clone of ``70143b1`` built the same derivative again from an
empty ``build/``: its floorplan, placed, routed, ECO and final DEF and its
final netlist are byte for byte those of this layout; so are those of a copy
of the tree with ``c21c2eb``'s changes to the repair options and density caps.

Whole sign-off run
------------------

``make signoff-dense`` ran the whole sign-off run; it ended with 28 checks
passed and ``record`` failing, because ``runs/signoff.csv`` had no row for
the derivative yet. ``signoff run signoff/saone_vpu_dense.toml --record``
then wrote that row (15 figures) and took 860 s::

  figures: bench_add512_cycles=9 bench_mul512_cycles=256 synth_cells=47803 die_area_um2=14648 core_area_um2=14015
    cell_area_um2=8461.8 wire_length_um=3.7908e+05 power_mw=20.779 period_ns=1.25 setup_slack_ns=0.082783
    hold_slack_ns=0.00917 timed_endpoints=42914 exceptions=14 excepted_endpoints=604 max_delays_ns=1.25
  SIGNOFF PASS saone_vpu-dense: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals: ``die_area_um2`` 14,648 against at most 14,723 (the derivative's
own goal) and 17,322 (the locked limit), 9 cycles a 512-bit addition and 256
a multiply. Among the checks: ``slack`` (36 items: setup at SS +82.8 ps in
``func`` and +566.2 ps in ``shift``, hold +28.6, +16.1 and +9.2 ps at SS,
TT and FF in both modes), ``electrical`` (13), ``clocks`` (16), ``drc`` (0
on its own deck over 36 of the die's 150 windows; 20,352 markers of the
kit's stock rules, not judged), ``lvs`` (7), ``routing`` (M2 to M7, 0 router
markers), ``equiv`` and ``rtl`` against the 1.1 RTL, ``gatesim`` (22),
``bench`` (15), ``coverage`` (99.66% lines, 98.93% branches), ``mutants``
(90%, with mutants 6, 15 and 18 surviving as in the release), ``power``
(20.78 mW at SS in the workload, 14.40 mW of it the SRAMs) and ``ir``
(``VDD`` 0.489%, 3.08 mV, at the first staging SRAM; ``VSS`` 0.460%,
2.90 mV, at copy A's lower bank; within 2%).

Own checks
----------

In the same ``make signoff-dense``, on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - pass: 358 rows by 2,685 sites, die 148.230 x 98.820 um
       (14,648.1 um2, at most 14,723), 1.5:1, macros and keep-outs. Seen
       failing with the outline set to 359 rows and 14,600 um2 (two
       faults), and on the released layout held to the derivative's outline
       (three faults)
   * - ``check-clocks``
     - ``clk`` over 10,198 sinks: SS earliest 233.0, mean 249.4, latest
       280.4 ps, skew 47.5 ps; FF 127.7, 141.7, 166.7 ps, skew 39.1 ps.
       ``cfg_clk`` over 132 sinks: SS 82.6 to 86.0 ps, FF 47.1 to 49.4 ps.
       The latest sink is copy B's upper bank's clock pin.
   * - ``check-slvt``
     - 3.18% (1,832 of 57,531 cells), at most 28%
   * - ``check-pins``
     - 92 north and south pairs, in the database and the LEF
   * - ``check-views``
     - 1,441 arcs a corner; largest difference 0.4 ps at SS, TT and FF
   * - ``check-handoff-sdc``
     - all six files, setup and hold, 0.001 ps at most
   * - ``check-lef``
     - size, 767 pins and M1 to M7 covered, nothing on M8 or M9
   * - ``check-pin-order``
     - failed as first written, since ``scan_in[1]`` stands at 8.556 um
       against 9.900 um in the release and so falls elsewhere among the
       configuration chain's pins; the check now holds the chain's pins at
       the release's offsets and the scan pins in order among themselves
       (``cc256f9``), and passes: 767 pins, 168 at the same offsets. Seen
       failing on the released abstract with two pins' names swapped and
       with ``cfg_s_req`` moved by one pitch
   * - ``scan-test``, ``reset-x-test``
     - eight chains shift (3,616 cycles); no control output unknown after
       reset (9,355 samples)
   * - ``equiv-layout``
     - the final netlist against the 1.1 RTL: ``EQUIVALENT`` in 16 s

Growth by class, both products
------------------------------

``make cell-classes``: from the netlist at the floorplan (scan-swapped) to
the placed cells of each final layout (the released block's patched
database, the derivative's final one), cells and um2; placed counts every
cell but fillers and SRAMs.

.. list-table::
   :header-rows: 1

   * - Class
     - ``saone_vpu``
     - ``saone_vpu-dense``
   * - netlist at the floorplan
     - 47,847 (7,635.9)
     - 47,793 (7,636.6)
   * - of it kept, and resized
     - 47,576 (7,636.0), 13,918 resized
     - 47,636 (7,644.4), 6,240 resized
   * - clock buffers
     - 578 (88.3)
     - 583 (90.7)
   * - hold buffers
     - 2,586 (211.4)
     - 4,608 (365.3)
   * - repair buffers
     - 3,625 (256.3)
     - 3,034 (227.8)
   * - remapped logic
     - 92 (10.0)
     - 0
   * - port buffers
     - 706 (52.0)
     - 706 (58.5)
   * - ties
     - 388 (17.0)
     - 388 (17.0)
   * - spares
     - 576 (58.3)
     - 576 (58.3)
   * - taps
     - 3,103 (90.5)
     - 2,909 (84.8)
   * - placed
     - 59,230 (8,419.7)
     - 60,440 (8,546.7)

Without taps, 56,127 and 57,531 cells. The derivative's extra hold buffers
come from the route stage's estimate, which read hold up to 12.6 ps short
before repair there against 1.6 ps in the release, and from the ECO stage's
round to 9 ps on sign-off's extraction (1,368 buffers), which keeps the
release's sign-off hold margin. Its thresholded setup repair resized fewer
cells (6,240 against 13,918).
