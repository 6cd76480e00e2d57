r33: layout revision 2, second layout: the patch at its rectification points
============================================================================

Release 1.6 lays ``saone_vpu-r2`` out again on release 1.1.1's database with
a logic patch made where the RTL change enters (plan, Layout revision 2,
Second layout). The function, the RTL and model patches, the cases and the
product's synthesized netlist are release 1.5's.

Patch
-----

``make eco-patch-r2`` (``scripts/eco_patch.py --rectify``, 45 min, one
core) writes ``eco/r2_logic.patch`` and its log ``eco/r2_logic.log``. A run
of the same command into ``build/r2/patch_check`` gave the same patch byte
for byte. The proof of the whole patched netlist needed three attempts: the
first two left ``op_cur[66]`` and ``r_min`` of the multiplier differing (a
cone copy had taken a net equal on the vectors only), and each attempt
starts again with the counterexamples added::

  rectification: 261 nets accepted after 263 candidates
  patch 3: 1706 cells added (18 registers), 1053 removed, 1237 connections moved; 11549 of 11549 points proved equal
  proved: the patched netlist equals the new one at every point

``make equiv-patch-r2``: EQUIVALENT. ``make check-patch-chains-r2``: 10,317
released scan flops and 22 clock gates keep their scan and clock nets.

.. list-table::
   :header-rows: 1

   * - Before placement
     - Release 1.5
     - Release 1.6
     - Plan
   * - cells added (registers)
     - 5,476 (18)
     - 1,706 (18)
     - 150 to 500 (18)
   * - cells removed
     - 5,381
     - 1,053
     - released cells left without load
   * - connections moved (register inputs)
     - 1,886 (1,886)
     - 1,237 (421)
     - those the RTL changes
   * - rectification nets
     - 0
     - 261 (84 by a gate with the released net), 875 cells
     -
   * - points left to cone copies
     - 1,886
     - 280, 831 cells
     -

The patch misses the plan's range by a factor of 3.4. By group of points
(last attempt, from ``eco/r2_logic.log``):

.. list-table::
   :header-rows: 1

   * - Points
     - Rectified (nets, cells)
     - Copied (points, cells)
     - Why
   * - multiplier ``operand`` and ``wr_word`` (1,216)
     - 66, 116
     - 0
     - ``r_min`` gates each chunk bit; 63 bits take one AND each
   * - adder ``increment_word``, ``increment_word_up``
     - 5, 42
     - 108, 387
     - the smallest-normal pattern enters each bit inside complex gates;
       no released net holds the bit before the incrementer, so each bit
       copies its cone
   * - load-store ``wr_data``, ``skid_data``, ``low_half``,
       ``mem_req_wdata``, ``previous_chunk``, ``exponent_chunk``
     - 135, 574
     - 143, 234
     - the store patterns enter each bit; the product's netlist computes the
       released part of each bit from nets the released netlist does not
       have, so a copy takes 2 to 10 cells a bit
   * - multiplier ``r_exp`` (22)
     - 1, 2
     - 21, 165
     - ``EXP_MIN`` under a condition that the product's netlist spreads over
       each bit's gates; no released net and no two-net factor gives it
   * - the rest (control, ID bits, zero sign)
     - 54, 141
     - 8, 45
     - six points, among them the ID's revision bits, differ with the new
       registers at 0 and keep copies

Simulation alone took nets that the proof rejects: ``make
rectify-probe-r2`` runs release 1.5's option for six choices::

  probe 1: simulation took u_multiplier/_04236_ driven by a copy of u_lsu/_02951_ (7 cells behind it), 358 points equal on its vectors; rejected by the proof: 341 of the 358 points that simulation found equal differ
  probe 2: simulation took u_multiplier/_07486_ ...; rejected by the proof: 93 of the 93 points that simulation found equal differ
  probe 5: simulation took u_lsu/_02945_ driven by a copy of u_lsu/_03876_ (1 cells behind it), 8 points equal on its vectors; accepted by the proof

Four of six were rejected.

Hold margin
-----------

``make r2-hold-margin`` on release 1.5's placed and routed databases and
its sign-off FF parasitics, over the 4,047 endpoints behind its patch::

  signoff - placed: worst -12.59 ps, 0.1% -9.55, median -0.23, best +11.73

The placed patch is therefore repaired to 10 ps.

ECO stages
----------

``make eco-r2``, 8 threads, one try. The new-register check before routing
first failed on two registers that repair and legalization had moved nearer
another leaf of their root (``r_min``, ``round_job[1][91]``); the placed stage
now picks the leaves again after legalization, and the check passed: 18
registers on the nearest leaf of the clock net that their RTL names, all
chains of one clock (chain 0 132 flops, chains 1 to 7 1,455 to 1,461).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - nets whose pins changed
     - 10,727
     - 3,738
   * - overflow after the incremental global route
     - 3,677
     - 295
   * - spares used
     - 2 removed (used since 1.1)
     - 1 (``spare_0_5_9``, used since 1.1, input moved)
   * - setup at SS, placed and repaired
     - +31.3 ps
     - +46.1 ps
   * - hold at FF, repaired (placement estimate)
     - +8.2 ps
     - +10.0 ps
   * - route stage, sign-off's extraction
     - not run
     - round 1: setup +35.5 ps, hold SS/TT/FF +27.9/+16.9/+8.8 ps, no repair
   * - start cells moved, resized
     - 0, 0
     - 0, 0

Sign-off
--------

``make signoff-r2 SIGNOFF_FLAGS=--record`` (19 min)::

  SIGNOFF PASS saone_vpu-r2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed in the same run (``checks``, ``bench-sim``,
``equiv-patch-r2``: EQUIVALENT). ``signoff run signoff/saone_vpu_r2.toml
--release`` (9.5 min)::

  SIGNOFF PASS saone_vpu-r2: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - cells_added / removed / resized / moved
     - 6,268 / 5,381 / 0 / 0
     - 1,857 / 1,053 / 0 / 0
   * - nets_rerouted
     - 17,152
     - 5,132
   * - setup at SS
     - +31.3 ps
     - +35.5 ps
   * - hold at FF / TT / SS
     - +3.1 / +16.9 / +27.9 ps
     - +8.8 / +16.9 / +27.9 ps
   * - ``clk`` latest, skew at SS; skew at FF (10,215 sinks)
     - 271.4, 42.1; 31.0 ps
     - 265.2, 37.1; 27.8 ps
   * - IR drop, power
     - 0.46%, 20.40 mW
     - 0.46%, 20.32 mW
   * - cycles, 512-bit add and multiply
     - 9, 256
     - 9, 256

Released products
-----------------

Their netlists and DEFs stand as recorded (``1_synth.v`` ``f7823f08...``,
``8_patch.def`` ``0e9624e6...``; dense ``df2c81a8...``/``e3d4b599...``;
900 ``d36f31f3...``/``754d5f24...``; lp ``59afd907...``/``f7039798...``), and
``signoff run --release`` passed on each: ``saone_vpu`` 30 (561 s), dense 29
(554 s), 900 29 (589 s), lp 29 (600 s).

Open
----

- The patch is 1,706 cells, above the plan's 500, for the reasons by group
  above. A patch function made from a small support of released nets
  (resynthesis of each bit's function) is the next step; it was not tried.
- The incremental global route left an overflow of 295, cleared by the
  router with 5,132 nets rerouted against 3,738 whose pins changed.
- CI was not run on this commit before the session ended.
