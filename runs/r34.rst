r34: release 1.7, sums at the ends of the exponent range at full rate
=====================================================================

Back-to-back like-signed 512-bit VADDs whose sum has the exponent 524287
before rounding completed every 22 cycles against the required 10. The
adder classed such a result, in a mode that may round its magnitude up, as
an edge case: a dry round pass first learned whether the increment carried
out of the top chunk, then the real round pass ran, and while both lasted
the sum pass could not write into that result buffer. Sums at -524289
(unlike-signed only) took the same path.

Fix
---

The carry leaves the top chunk exactly when the result rounds up and every
kept bit is one. The sum pass now counts the run of ones from the result's
leading bit through the stored columns, as the round pass reads them
(column 8 folded to three bits, unstored columns as zero), and the finish
step compares it with the kept width, 64 ceil(p/64) less the masked bits.
The round pass settles an edge result at its lowest chunk, where it knows
the rounding decision, before it writes any chunk: an infinity or a zero
then writes no chunk, and a normal result writes its chunks as usual. One
round pass serves every result, so the round state machine loses its wait
state and the sum pass its block on a whole buffer. Revision 2's patch
carries the same change with its directed modes (a missed carry at the
bottom gives the smallest normal away from zero).

The adder grew from 11,248 to 11,793 cells in the derivative's synthesis
(3,214 to 3,227 registers: 20 for the two runs and one for the round
state, less the wait state, the dry flags and a bit of each round step).

Tests
-----

``edge_rate`` (1.1 sources, modes 0 and 1, 8,514 records) and
``edge_modes`` (revision 2's model, all four modes, 14,818 records) write
known chunks into every destination, then run streams of 12 back-to-back
VADDs at precisions 512, 1, 24, 64, 200 and 511, both signs and each mode:
a random sum at 524287 with a partner far below or at the guard bit, pairs
at 524286 that carry, p ones that round up to infinity, p ones with one
clear bit where the increment stops, pairs that carry to p ones with a
clear guard bit and a set sticky bit, and unlike-signed sums at -524289,
random, rounding up to the smallest normal, or stopping at the last kept
bit. After each stream the last two destinations are read whole, so an
infinity or zero that wrote a chunk fails. At PREC 512 the like-signed
streams are bounded at 10 cycles.

On the previous adder both runs fail on the rate alone (1.1 sources,
mode 0, both signs)::

  BENCH FAIL              1478750 record 230: figure 5 is 22.0 cycles, above 10.0
  BENCH FAIL              2787500 record 332: figure 6 is 14.9 cycles, above 10.0
  BENCH FAIL 8 errors

and revision 2's sources fail in mode 0 for either sign, mode 3 for a
positive sum and mode 2 for a negative one (16 errors). On the mended
sources both pass, with every stream at 8.4 or 9.0 cycles.

The derivative's first sign-off drew a mutant in the new logic that the
first form of ``edge_rate`` left alive (``u_adder.store_view[60]`` stuck at
1 in the all-ones test of the run count). The clear-bit, sticky and
precision-24 streams were added for it; that mutant, an off-by-one in the
leading column's run and, in ``edge_modes``, a dropped carry bit in the run
now fail the runs. Three hand-made mutants stay alive. The run kept across
the first step of a job, and the run not cleared at an unstored column, can
only make a run that already reaches past the kept window longer. The
dropped carry bit matters only where the guard bit is clear, which rounds
up in a directed mode alone, so the 1.1 sources cannot show it.

A stress generator outside the repository (random sums at both ends with
runs of ones of random length, 1 to 8 chunks, precisions from 1 to 512 and
leading bits down to column 8; 14 seeds on the 1.1 sources and 10 in the
four modes of revision 2, about 1,400 sums a seed) passed on the previous
and on the mended adder alike, and hit every outcome: kept bits all ones or
not, rounding up or not, at both ends.

Products
--------

.. list-table::
   :header-rows: 1

   * - Product
     - Layout
     - Edge rate
   * - ``saone_vpu``
     - release 1.1.1's, kept; adder of ``base/1.1``
     - 22 cycles at exponent 524287 in mode 0 (miss)
   * - ``saone_vpu-dense``
     - new run on the mended RTL
     - 9 cycles
   * - ``saone_vpu-900``
     - new run on the mended RTL
     - 9 cycles
   * - ``saone_vpu-lp``
     - new run on the mended RTL
     - 9 cycles
   * - ``saone_vpu-r2``
     - release 1.6's, kept; adder of ``base/1.1`` with the release's patch
     - 22 cycles at exponent 524287 in modes 0, 2 and 3 (miss)

The released block's layout is a metal-only change of release 1.0, and the
mended adder is not a change that spares can carry, so the block keeps it.

Layout revision 2 with the mended adder
---------------------------------------

``make eco-patch-r2`` on the mended revision 2 sources (three attempts, as
in r33) gave 4,387 cells added (39 registers), 3,346 removed and 1,697
connections moved, proved equal to the product's netlist at all 11,528
points. ``make eco-r2`` placed it (``check-new-registers-r2`` passed, 39
registers) but setup at SS read -418.1 ps after the incremental global
route and -334.3 ps after repair on the placement estimate, with an
overflow of 1,312 before the reroute passes. All 58 failing endpoints are
the adder's new run registers. The worst path::

  u_adder/store_column[46] -> 11 released cells (lead_bit's leading-zero count)
    -> 23 patch cells and 6 repair buffers -> u_adder/lead_run[4]   -334.4 ps

The product's synthesized netlist has the same endpoint at -51.6 ps before
placement; in a new run the flow's repair closes it (the derivative ends at
+81.8 ps), but the ECO cannot resize or move the released cells, and the
copies follow the product's netlist. The route stage was stopped. Revision 2
keeps release 1.6's layout, rebuilt here with the same figures (setup +35.5
ps, hold at FF +8.8 ps, 3,738 nets whose pins changed; ``10_eco_route.def``
``c27cd449...``). Its sources keep the released block's adder
(``R2_ADDER``) and the release's ``eco/rtl.patch``; the mended patch is the
one of commit ``4a3e7ba``. Its bench keeps twelve runs. ``edge_modes`` is
generated and compared with the locked cases, and fails on it.

Power product
-------------

The first layout of the mended RTL missed the leakage goal::

  FAIL  goals        5 of 6 items passed
          fail leakage_power_mw: 0.97435 (at most 0.973)

Leakage by flavor against release 1.4 (``runs/r28.rst``): SLVT 492 cells
0.063 mW (395, 0.053), LVT 2,568 0.046 mW (2,430, 0.045), RVT 51,928 0.092
mW (51,572, 0.091). Setup ended at +58.1 ps, under the ECO stage's 60 ps
threshold recovery margin, so cells on the adder's new paths kept their
flavor (3,047 of 3,723 candidates to RVT, 676 kept). The ECO stage times as
sign-off does, so the margin was set to 40 ps: 3,124 to RVT, 599 kept.
Sign-off then read 0.97189 mW of leakage, 14.888 mW in the workload and
+40.3 ps of setup, and the goals passed. The clock tree ends at 308.4 ps
latest with 74.0 ps of skew at SS, within the targets of 350 and 80 ps but
over the plan's aims of 300 and 60 ps.

Sign-off
--------

Whole runs (``make signoff-PRODUCT SIGNOFF_FLAGS=--record``, the run and
then the project's own checks, which all passed; the derivative's
``check-pin-order`` passed once the released abstract had been written)
and ``signoff run CONFIG --release``, each into a folder of its own, one at
a time:

.. list-table::
   :header-rows: 1

   * - Product
     - Whole run
     - ``--release``
     - Setup SS, hold FF
     - Power
     - Mutants (release run)
   * - ``saone_vpu-dense``
     - ``SIGNOFF PASS``, 28 passed (29 min with own checks)
     - ``SIGNOFF PASS``, 29 passed (682 s)
     - +81.8, +9.5 ps
     - 20.39 mW
     - 28 of 30 (the whole run, with the first edge run: 27)
   * - ``saone_vpu-900``
     - ``SIGNOFF PASS``, 28 passed (28 min)
     - ``SIGNOFF PASS``, 29 passed (741 s)
     - +79.9 ps at 1.111 ns, +10.0 ps
     - 21.70 mW
     - 28 of 30
   * - ``saone_vpu-lp``, margin 60 ps
     - ``SIGNOFF FAIL``, goals (leakage 0.97435 mW)
     - not run
     - +58.1, +5.2 ps
     - 14.89 mW
     -
   * - ``saone_vpu-lp``, margin 40 ps
     - ``SIGNOFF PASS``, 28 passed (29 min)
     - ``SIGNOFF PASS``, 29 passed (752 s)
     - +40.3, +5.2 ps
     - 14.89 mW, leakage 0.972 mW
     - 27 of 30
   * - ``saone_vpu`` (kept)
     - not run
     - ``SIGNOFF PASS``, 30 passed (629 s)
     - +48.3, +8.8 ps
     - 20.30 mW
     - 27 of 30
   * - ``saone_vpu-r2`` (kept)
     - not run
     - ``SIGNOFF PASS``, 30 passed (713 s, after ``make gds-r2``)
     - +35.5, +8.8 ps
     - 20.32 mW
     - 27 of 30

The survivors are the known ones: the register file's forward data, the
load-store unit's clock-gate enable and, in the power product's draw,
``op_push`` in the multiplier. The first ``--release`` run of revision 2
failed ``drc`` and ``lvs`` because ``make eco-r2`` writes no GDS; ``make
gds-r2`` merged it and the run was made again.

Netlists and DEFs: ``build/flow/1_synth.v`` ``f7823f08...`` and
``8_patch.def`` ``0e9624e6...`` as released (``make check-base`` passed);
dense ``408a849c...``/``004d57aa...``, 900 ``8f252de9...``/``0f606755...``,
lp ``5b922818...``/``6d7b911d...`` (``7_final.def``/``7_final.v``); revision 2
``10_eco_route.def`` ``c27cd449...``. Revision 2's own checks (``make
checks-r2`` on the release run's extraction) passed: ``clk`` 265.2 ps
latest, skew 37.1 and 27.8 ps at SS and FF, Liberty within 0.7 ps, all 767
pins equal to the released abstract, the shift test and the four-state
reset test. Hand-offs: ``make handoff-dense``, ``-900``, ``-lp`` and
``-r2``, each with ``SHA256SUMS``.

CI
--

``.ci/run`` passed on ``bd4a728`` in a clone of its own with an empty
``HOME`` (936 s). That clone had no locked limits beside it, so its
``lock`` check compared nothing; the whole runs above compared them.

Not run or open
---------------

- The released block and layout revision 2 keep the miss above.
- The derivative's whole sign-off run (with ``--record``) ran before the
  clear-bit, sticky and precision-24 streams were added; its ``--release``
  run has them.
