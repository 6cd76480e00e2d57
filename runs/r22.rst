r22: release 1.2, clean rebuild of both products
=================================================

Commit ``1252851`` cloned into an empty folder, with no ``build/``, and
built on the released block's 4 flow threads and the derivative's 8
(``DENSE_THREADS``). The derivative's stages ran beside the released block's
``make signoff``, and each whole sign-off run ran alone. ``../shared/lock``
was absent for the first ``make signoff`` (``lock`` not applicable there) and
present for every later run.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make gds-dense``
     - 299 s
     - exit 0; ``7_final.def``, ``7_final.v`` and ``1_synth.v`` equal to
       r21's byte for byte
   * - ``make signoff``
     - 1,901 s
     - exit 0: ``PASS base: 1.0 netlist and final DEF``, ``8_patch.def``
       sha256 ``0e9624e6...`` as in r15, r16, r18 and r19, the whole run
       ``SIGNOFF PASS saone_vpu: 29 passed``, own checks, floorplan check
       and the three equivalence proofs passed
   * - ``make handoff``
     - 5 s
     - exit 0; LEF, netlist, three Liberty models and six SDC files equal
       to release 1.1.1's hand-off, the SPEF but for its date line
   * - ``make signoff-dense``
     - 1,695 s
     - exit 0: ``SIGNOFF PASS saone_vpu-dense: 29 passed`` (``lock``,
       ``goals`` and ``record`` among them), own checks, floorplan check
       and ``equiv-layout`` (``EQUIVALENT``) passed
   * - ``make handoff-dense``
     - 5 s
     - exit 0; 17 files with ``SHA256SUMS`` in ``build/handoff_dense``,
       LEF, netlist, Liberty and SDC files equal to r21's
   * - ``signoff run signoff/saone_vpu.toml --release``
     - 825 s
     - ``SIGNOFF PASS saone_vpu: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``
   * - ``signoff run signoff/saone_vpu_dense.toml --release``
     - 680 s
     - ``SIGNOFF PASS saone_vpu-dense: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``

Closing lines of the whole runs in ``make signoff`` and
``make signoff-dense``::

  figures: bench_add512_cycles=9 bench_mul512_cycles=256 synth_cells=47803 die_area_um2=17321 core_area_um2=16632
    cell_area_um2=8329.2 wire_length_um=3.913e+05 power_mw=20.301 period_ns=1.25 setup_slack_ns=0.048299
    hold_slack_ns=0.008839 timed_endpoints=42912 exceptions=14 excepted_endpoints=604 max_delays_ns=1.25
  SIGNOFF PASS saone_vpu: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

  figures: bench_add512_cycles=9 bench_mul512_cycles=256 synth_cells=47803 die_area_um2=14648 core_area_um2=14015
    cell_area_um2=8461.8 wire_length_um=3.7908e+05 power_mw=20.779 period_ns=1.25 setup_slack_ns=0.082783
    hold_slack_ns=0.00917 timed_endpoints=42914 exceptions=14 excepted_endpoints=604 max_delays_ns=1.25
  SIGNOFF PASS saone_vpu-dense: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both products
-------------

Sign-off's figures and the project's checks of this rebuild; free-row
density from the floorplan report and ``scripts/band_density.py`` on the
final DEF; cells by class in ``runs/r21.rst`` (``make cell-classes``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``saone_vpu``
     - ``saone_vpu-dense``
   * - die, core (um2)
     - 17,321.5, 16,632.1
     - 14,648.1, 14,014.7
   * - starting utilization
     - 56.03%
     - 66.46%
   * - free-row density, start and after routing
     - 0.581, 0.634
     - 0.673, 0.745
   * - placed cells (without taps), cell area
     - 56,127, 8,329.2 um2
     - 57,531, 8,461.8 um2
   * - of them clock, hold, repair and port buffers
     - 578, 2,586, 3,625, 706
     - 583, 4,608, 3,034, 706
   * - setup at SS, TT, FF (``func``)
     - +48.3, +296.7, +356.7 ps
     - +82.8, +294.8, +359.1 ps
   * - hold at SS, TT, FF
     - +28.0, +16.9, +8.8 ps
     - +28.6, +16.1, +9.2 ps
   * - ``clk`` latest sink and skew, SS and FF
     - 265.2 / 36.9 ps, 153.5 / 27.7 ps
     - 280.4 / 47.5 ps, 166.7 / 39.1 ps
   * - IR drop, VDD and VSS
     - 0.43%, 0.46%
     - 0.49%, 0.46%
   * - power in the workload at SS
     - 20.30 mW
     - 20.78 mW
   * - SLVT share
     - 1.34%
     - 3.18%
   * - Liberty against flat timing, SS / TT / FF
     - 0.7 / 0.5 / 0.4 ps
     - 0.4 / 0.4 / 0.4 ps
   * - wire length
     - 391,300 um
     - 379,078 um

``make signoff`` builds and judges the released block alone, and
``make signoff-dense`` the derivative alone, each in its own build folder
and sign-off folder (D4).
