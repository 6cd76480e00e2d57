r29: release 1.4, clean rebuild of the four products
=====================================================

Release 1.4 is commit ``4fa4b66``. It was cloned into a new folder with an
empty ``build/`` and rebuilt there. The four products' stages ran side by
side (the released block on 4 flow threads, the others on 8); the whole
sign-off runs ran one at a time, then ``signoff run --release`` on each
configuration, each into a folder of its own. ``.ci/run`` passed on the
same commit in a clone of its own with an empty ``HOME`` (824 s, beside
these runs).

Stages
------

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make gds resynth``
     - 186 s
     - base netlist and final DEF equal to release 1.0's (``1_synth.v``
       ``f7823f08...``, ``7_final.def`` ``3c9863b0...``); ``8_patch.def``
       ``0e9624e6...``, r15's
   * - ``make gds-dense``
     - 239 s
     - ``7_final.def`` ``df2c81a8...``, ``7_final.v`` ``e3d4b599...``,
       r21's
   * - ``make gds-900``
     - 240 s
     - ``7_final.def`` ``d36f31f3...``, ``7_final.v`` ``754d5f24...``,
       r24's
   * - ``make gds-lp``
     - 219 s
     - ``7_final.def`` ``59afd907...``, ``7_final.v`` ``f7039798...``,
       r28's

Sign-off and hand-off
---------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Closing line
   * - ``make signoff`` (base check, patch, whole run, own checks)
     - 1,389 s
     - ``PASS base: 1.0 netlist and final DEF``; ``SIGNOFF PASS
       saone_vpu: 30 passed``; own checks pass
   * - ``make handoff``
     - 4 s
     - ``build/handoff``
   * - ``make signoff-lp`` (whole run, own checks, ``equiv-layout``,
       ``equiv-gating``)
     - 1,284 s
     - ``SIGNOFF PASS saone_vpu-lp: 29 passed`` (``record`` among them);
       own checks pass; all five gated units ``EQUIVALENT``
   * - ``make handoff-lp``
     - 5 s
     - ``build/handoff_lp``, 17 files with ``SHA256SUMS``
   * - ``signoff run signoff/saone_vpu.toml --release``
     - 668 s
     - ``SIGNOFF PASS saone_vpu: 30 passed``
   * - ``signoff run signoff/saone_vpu_dense.toml --release``
     - 592 s
     - ``SIGNOFF PASS saone_vpu-dense: 29 passed``
   * - ``signoff run signoff/saone_vpu_900.toml --release``
     - 647 s
     - ``SIGNOFF PASS saone_vpu-900: 29 passed``
   * - ``signoff run signoff/saone_vpu_lp.toml --release``
     - 604 s
     - ``SIGNOFF PASS saone_vpu-lp: 29 passed``

``make signoff-dense`` and ``make signoff-900`` were started after
``make signoff`` and stopped during the derivative's own checks, so that
the product's runs and the four release runs fit the session; the
derivative's and the grade's layouts are checked here by their final DEF
and netlist and by their release runs, and their own checks and hand-offs
stand as r25 recorded them on the same layouts.

Figures
-------

From the release runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``saone_vpu``
     - ``saone_vpu-dense``
     - ``saone_vpu-900``
     - ``saone_vpu-lp``
   * - ``clk`` period
     - 1.25 ns
     - 1.25 ns
     - 1.111 ns
     - 1.25 ns
   * - setup slack at SS
     - +48.3 ps
     - +82.8 ps
     - +79.9 ps
     - +60.3 ps
   * - hold slack at FF
     - +8.8 ps
     - +9.2 ps
     - +11.1 ps
     - +4.5 ps
   * - power in the workload at SS
     - 20.30 mW
     - 20.78 mW
     - 21.80 mW
     - 14.82 mW
   * - die area
     - 17,321 um2
     - 14,648 um2
     - 17,321 um2
     - 17,321 um2
   * - cell area
     - 8,329 um2
     - 8,462 um2
     - 8,419 um2
     - 8,158 um2
   * - synthesized cells
     - 47,803
     - 47,803
     - 48,104
     - 46,282
   * - wire length
     - 391,300 um
     - 379,080 um
     - 396,290 um
     - 390,990 um
