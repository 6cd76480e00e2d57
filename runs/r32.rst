r32: layout revision 2, the whole sign-off run and the release run
==================================================================

The layout of ``runs/r31.rst`` (try 2, ``build/r2/10_eco_route``) through
``make signoff-r2 SIGNOFF_FLAGS=--record`` on commit ``03f52da`` with the
layout files of r31, then ``signoff run signoff/saone_vpu_r2.toml
--release``.

Whole run
---------

::

  SIGNOFF PASS saone_vpu-r2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  frozen       6 of 6 items passed
          note: placement: frozen.except allows 5381 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        36 of 36 items passed

The run took 1,550 s with the project's own checks. Its figures are in
``runs/signoff.csv`` under ``saone_vpu-r2`` (``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``saone_vpu`` (r29)
     - ``saone_vpu-r2``
   * - setup slack at SS
     - +48.3 ps
     - +31.3 ps
   * - hold slack at FF / TT / SS
     - +8.8 / +16.9 / +28.0 ps
     - +3.1 / +16.9 / +27.9 ps
   * - ``clk`` latest sink / skew, SS (own check, sign-off's extraction)
     - 265.2 / 36.9 ps over 10,197 sinks
     - 271.4 / 42.1 ps over 10,215 sinks
   * - ``clk`` skew, FF
     - 27.7 ps
     - 31.0 ps
   * - IR drop, VDD / VSS
     - 0.43% / 0.46%
     - 0.43% / 0.46% (2.87 mV)
   * - power in the workload, SS
     - 20.3 mW
     - 20.40 mW
   * - SLVT share
     - 1.34%
     - 2.26% (1,289 of 57,014 cells)
   * - placed cells / registers
     - 56,127 / 10,282
     - 57,014 / 10,300
   * - cycles, 512-bit addition / multiply
     - 9 / 256
     - 9 / 256 (in each of the rounding run's modes too)
   * - coverage, lines / branches
     - as the README's table
     - 99.67% / 98.95%
   * - mutants, all / control
     - as the README's table
     - 27 of 30 / 20 of 20

The ``frozen`` figures: ``cells_added`` 6,268 (the patch's 5,476 and 792
repair and hold buffers), ``cells_removed`` 5,381 (each in ``except``),
``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 17,152. The last is
sign-off's count of nets whose wires differ from the start; the stage
destroyed the wires of the 10,727 nets whose pins changed, and the global
router rerouted nets around them to clear its overflow.

Own checks
----------

All passed: ``check-clocks`` (above), ``check-pins`` (92 north and south
pairs), ``check-slvt``, ``check-views`` (1,441 arcs a corner, largest
difference 0.6 / 0.5 / 0.3 ps at SS / TT / FF), ``check-handoff-sdc``
(0.001 ps), ``check-lef``, ``check-pins-release`` (767 pins against
``base/1.1/pins.lef``, 0 differences), ``scan-test`` (8 chains, 10,335 scan
flops, all on a chain), ``reset-x-test`` and ``bench-sim`` (12 runs, the
``rounding`` run with them). ``equiv-patch-r2`` failed in the run because
the product's synthesis target lost its sources when called for the
product; after the fix it was run alone and ended ``EQUIVALENT``.

Release run
-----------

``signoff run signoff/saone_vpu_r2.toml --release --out
build/signoff/release_r2`` on the same files, with the figures just
recorded::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS saone_vpu-r2: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 859 s. ``make handoff-r2`` wrote ``build/handoff_r2`` (17 files
with ``SHA256SUMS``), with the product's own model and views.

Released products
-----------------

The released products' synthesized netlists and final layouts, as they
stand in the build folder, against their records:

.. list-table::
   :header-rows: 1

   * - Product
     - Files (sha256)
     - Record
   * - ``saone_vpu``
     - ``1_synth.v`` ``f7823f08...``, ``7_final.def`` ``3c9863b0...``,
       ``8_patch.def`` ``0e9624e6...``, 1.1 netlist ``19daadec...``
     - r15, r18
   * - ``saone_vpu-dense``
     - ``1_synth.v`` ``19daadec...``, ``7_final.def`` ``df2c81a8...``,
       ``7_final.v`` ``e3d4b599...``
     - r21
   * - ``saone_vpu-900``
     - ``1_synth.v`` ``f3704dd2...``, ``7_final.def`` ``d36f31f3...``,
       ``7_final.v`` ``754d5f24...``
     - r24
   * - ``saone_vpu-lp``
     - ``1_synth.v`` ``61b05a6c...``, ``7_final.def`` ``59afd907...``,
       ``7_final.v`` ``f7039798...``
     - r29, r30

``signoff run --release`` on each, one after another, on the same commit's
sources:

::

  SIGNOFF PASS saone_vpu: 30 passed; not applicable: antenna, rebuilt, levels, faults            (666 s)
  SIGNOFF PASS saone_vpu-dense: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (570 s)
  SIGNOFF PASS saone_vpu-900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (676 s)
  SIGNOFF PASS saone_vpu-lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (643 s)

The released block's stage checksums (``build/flow/*.sum``) were made again
from the committed files and came out unchanged, so make rebuilds none of
its stages.

``.ci/run`` passed on ``422022c`` in a fresh clone with an empty ``HOME``
(1,142 s), with the product's model tests, case comparison and its faults,
and its bench in both simulators.
