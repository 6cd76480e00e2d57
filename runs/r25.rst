r25: release 1.3, clean rebuild of the three products
======================================================

A clone of commit ``8e5f041`` with an empty ``build/``, on this machine,
driven by one script: the released block's ``make signoff`` and
``make handoff``; beside it the derivative's and the speed grade's stages
(``make gds-dense``, ``make gds-900``, 8 flow threads each, started once the
CI run of the same commit had ended); then ``make signoff-dense``,
``make handoff-dense``, ``make signoff-900``, ``make handoff-900``, one whole
sign-off run at a time; then ``signoff run --release`` on each of the three
configurations.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Duration (s)
     - Closing line
   * - ``make signoff`` (stages at 4 threads, base check, whole run, own
       checks)
     - 0
     - 1,411
     - ``SIGNOFF PASS saone_vpu: 30 passed``; ``PASS base: 1.0 netlist and
       final DEF``
   * - ``make handoff``
     - 0
     - 4
     - 17 files with ``SHA256SUMS``
   * - ``make gds-dense`` (stages)
     - 0
     - 246
     -
   * - ``make gds-900`` (stages)
     - 0
     - 197
     -
   * - ``make signoff-dense`` (whole run, own checks)
     - 0
     - 1,190
     - ``SIGNOFF PASS saone_vpu-dense: 29 passed``
   * - ``make handoff-dense``
     - 0
     - 4
     - 17 files with ``SHA256SUMS``
   * - ``make signoff-900`` (whole run, own checks)
     - 0
     - 1,387
     - ``SIGNOFF PASS saone_vpu-900: 29 passed``
   * - ``make handoff-900``
     - 0
     - 3
     - 17 files with ``SHA256SUMS``
   * - ``signoff run signoff/saone_vpu.toml --release``
     - 0
     - 658
     - ``SIGNOFF PASS saone_vpu: 30 passed``
   * - ``signoff run signoff/saone_vpu_dense.toml --release``
     - 0
     - 621
     - ``SIGNOFF PASS saone_vpu-dense: 29 passed``
   * - ``signoff run signoff/saone_vpu_900.toml --release``
     - 0
     - 606
     - ``SIGNOFF PASS saone_vpu-900: 29 passed``

Each whole run passed ``record`` against ``runs/signoff.csv`` and ``lock``
against the locked limits; the released block's passed ``frozen`` against
the 1.0 layout. Every own check passed in each ``make signoff*``.

Byte for byte:

* the released block: ``1_synth.v`` and ``7_final.def`` equal to release
  1.0's (``make check-base``), ``8_patch.def`` ``0e9624e6...``, r15's;
* the derivative: ``7_final.def`` ``df2c81a8...`` and ``7_final.v``
  ``e3d4b599...``, r21's;
* the speed grade: ``7_final.def`` ``d36f31f3...`` and ``7_final.v``
  ``754d5f24...``, r24's;
* the hand-offs: every file of ``build/handoff``, ``build/handoff_dense``
  and ``build/handoff_900`` (LEF, Liberty, netlist, SDC files, model, the
  interface specification) equal to those written before this rebuild (r22,
  r24), but the GDS and the SPEF, which carry their write date, and
  ``integration.rst``, which gained the speed grade's section.

The CI run of ``8e5f041`` (``.ci/run`` with an empty ``HOME``: the RTL
checks, the three products through placement with their floorplan and early
checks, the released base's equivalence, and the grade's 767 pins against
the released abstract) passed in 605 s.

Figures of the three products
-----------------------------

From the whole runs and own checks of this rebuild; timing on sign-off's
extraction; power and leakage at SS in the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``saone_vpu``
     - ``saone_vpu-dense``
     - ``saone_vpu-900``
   * - ``clk`` period
     - 1,250 ps
     - 1,250 ps
     - 1,111 ps
   * - setup slack, ``func``, SS / TT / FF (ps)
     - +48.3 / +296.7 / +356.7
     - +82.8 / +294.8 / +359.1
     - +79.9 / +219.3 / +270.4
   * - hold slack, SS / TT / FF (ps)
     - +28.0 / +16.9 / +8.8
     - +28.6 / +16.1 / +9.2
     - +24.7 / +19.4 / +11.1
   * - ``clk`` insertion at SS, earliest / mean / latest (ps)
     - 228.3 / 235.8 / 265.2
     - 233.0 / 249.4 / 280.4
     - 230.7 / 239.5 / 270.7
   * - ``clk`` insertion at FF, latest (ps); skew SS / FF (ps)
     - 153.5; 36.9 / 27.7
     - 166.7; 47.5 / 39.1
     - 156.3; 40.0 / 28.6
   * - SLVT share
     - 1.34% (753)
     - 3.18% (1,832)
     - 3.96% (2,256)
   * - leakage, all / SLVT cells (mW)
     - 0.973 / 0.060
     - 1.236 / 0.166
     - 1.135 / 0.190
   * - power in the workload (mW)
     - 20.30
     - 20.78
     - 21.79
   * - static IR drop, worst rail
     - 0.46%
     - 0.49%
     - 0.48%
   * - cells placed (logic; fillers and SRAMs aside, by class in r24)
     - 56,127 (59,230 with taps)
     - 57,531 (60,440)
     - 56,957 (60,060)
   * - hold / repair / clock buffers
     - 2,586 / 3,625 / 578
     - 4,608 / 3,034 / 583
     - 3,321 / 3,469 / 604
   * - cell area (um2)
     - 8,329.2
     - 8,461.8
     - 8,418.5
   * - free-row density, start / final
     - 0.581 / 0.634
     - 0.673 / 0.745
     - 0.582 / 0.641
   * - Liberty against flat timing, worst of SS, TT, FF
     - 0.7 ps
     - 0.4 ps
     - 0.5 ps
   * - wire length (um)
     - 391,300
     - 379,080
     - 396,293
