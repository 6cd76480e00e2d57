r20: saone_vpu-dense, the 85% outline judged at placement and global route
===========================================================================

The derivative of ``doc/plan.rst`` (Derivative): the 1.1 RTL on a
148.230 x 98.820 um die (14,648 um2, 84.6% of release 1.0's), 358 rows by
2,685 sites, with the settings of ``flow/settings/dense.tcl`` over the
release's. Each try was judged with ``make global-route-dense``: the route
stage's own script up to its antenna step on the clock-tree database, then
the ten worst setup paths at SS in ``func`` (scan flops, clock gates, OCV
and uncertainty in), the worst slack of both modes, a fresh global route
with its usage and overflow per layer, the density of free rows by band
(``scripts/band_density.py``) and the congestion map
(``scripts/congestion_map.py``; the pictures in ``runs/r20/`` are written by
that target). The release's clock-tree database was judged by the same
target for comparison. All runs used 8 flow threads and the router's 4.

The first outline met the area goal and routed, so it is the derivative's
outline; the tries below changed settings on it, not the outline.

Release, for comparison
-----------------------

``make global-route`` on the release's ``4_cts.odb``: setup +32.9 ps and
hold -1.6 ps at global route before repair; usage 33.3% (M6 35.1%), 7
gcell edges over the adjusted capacity (all on M6, all with free tracks),
tightest area 113% at (103.7, 30.8) um, in front of copy A's pins, 2.1% of
the die above 100%. Map: 4.75% of gcells above 85% on their fullest layer,
0.15% above 100% (``runs/r20/release_congestion.png``). Free-row density
at the end: block 0.634, multiplier 0.617, adder 0.649, 10 um in front of
copy A 0.651.

Try 1: the outline with the release's closure settings
------------------------------------------------------

Halos cut as the plan counts them (3 um keep-out on the pin edge, 1 um on
the other sides), no density caps, and the release's route and ECO settings
(setup margin 5 ps, hold margins 14 ps and 5 ps), with
``signoff_correlation`` on.

* Floorplan: 66.46% starting utilization, free rows 11,351 um2, start
  0.673 (multiplier 0.633, other bands 0.703 to 0.704). With the release's
  4 um halos the same core would have had 10,519 um2 and 0.726.
* Placement: setup +64.3 ps; the second placement pass evened the bands
  out to 0.700 to 0.719 (block 0.706).
* Global route, before repair: setup +28.5 ps, hold -14.9 ps. After repair:
  +99.3 ps, because a resizing of the whole netlist (1,485 cells, 1,176
  of them threshold swaps) was kept; 3,836 hold buffers to the 14 ps margin.
  Usage 39.2% (M6 43.4%), 60 edges over the adjusted capacity (48 on M6,
  all with free tracks), tightest 110% at (92.3, 47.9) um, 2.3% of the die
  above 100%. Map: 9.93% of gcells above 85%, 0.55% above 100%
  (``runs/r20/try1_congestion.png``). Free rows: block 0.755, multiplier
  0.724, adder 0.782, load-store 0.795, in front of copy A 0.775.
* Detailed routing: 0 violations after the fifth iteration. Final: setup
  +112.9 ps, hold +8.4 ps (flow, sign-off's extraction), 58,882 cells,
  8,567.6 um2.

What it showed, and the cause:

* The outline routes. The new hot spots are M6 over copy A's column and M4
  in the multiplier's middle. 426 nets cross copy A on M6, 328 of them
  between logic west of the column and logic east of it (the channel to
  copy B, the load-store band); over an SRAM M4 is blocked, so M6 carries
  all of them, and the rows above and below the columns that let M2 and M4
  go round are 14.7 um high against 19.0 um in the release. The edges over
  the adjusted capacity are the gcells on copy A's west and east edges,
  where the M6 wires drop to the cells.
* The multiplier and the rows in front of copy A ended 0.05 to 0.12 above
  the release, as dense as the rest.
* Hold on sign-off's extraction read at most 9.22 ps below the route
  stage's estimate on the 10,588 endpoints under 30 ps
  (``scripts/hold_correlation.py``; 0.1% of them 6.29 ps, median 0.32 ps),
  so the 14 ps route margin, set for the flow's old extraction, bought
  3,836 hold buffers (365 um2 in the final layout's count) that the
  derivative does not need at that stage.
* Setup hung on whether that resizing of the whole netlist was kept.

Probes on try 1's floorplan and tree
------------------------------------

* A routability-driven second placement pass: 34 edges over capacity
  instead of 60, 9.64% of gcells above 85% instead of 9.93%, 0.62% above
  100%. Too little to carry.
* Density caps of 66% on the multiplier band and on the 10 um in front of
  copy A, as partial placement blockages: legalisation first stopped, since
  the legaliser takes a partial blockage as a full one, so the placement
  stage now removes the caps after global placement. Then the multiplier
  ended at 0.569 and the rows in front of copy A at 0.600, but control at
  0.889 and load-store at 0.919, with placement setup at -7.4 ps: the
  multiplier's cells were pushed into the neighbouring bands. Not carried.
* Caps of 85%: multiplier 0.657, in front of copy A 0.690, control 0.793,
  adder 0.788, load-store 0.829 at global route; placement setup +69.6 ps;
  45 edges over capacity, 9.05% of gcells above 85%, 0.37% above 100%.
  Carried.
* Setup repair on global routes limited to the paths under a 60 ps
  threshold (``setup_repair_scope failing``), on try 1's tree: 29 cells
  changed (7 up, 1 down, 21 threshold swaps), setup 28.5 -> 72.2 ps,
  whatever a resizing of the whole netlist would have done. Carried.
* Route hold margin 10 ps (the 9.22 ps measured, rounded up): 1,763 hold
  buffers instead of 3,903. Carried, with the ECO stage, which reads
  sign-off's extraction, running a round where hold is under 9 ps and
  repairing it to 9 ps, so that sign-off keeps the release's +8.8 ps.

Try 2: the derivative
---------------------

The settings now in ``flow/settings/dense.tcl`` (commit ``96caf63``).

* Placement: setup +69.6 ps; free rows block 0.706, multiplier 0.645,
  in front of copy A 0.664, control 0.772, adder 0.735, load-store 0.776.
* Global route, before repair: setup +41.7 ps, hold -12.6 ps. After repair:
  +73.8 ps (12 cells changed), hold 10.0 ps with 1,944 hold buffers. Usage
  38.35% (M2 36.3, M3 45.6, M4 46.5, M5 28.7, M6 42.7, M7 27.9%), 45 edges
  over the adjusted capacity (44 on M6, all with free tracks), tightest
  110% at (91.2, 60.4) um on copy A's west edge, 2.7% of the die above
  100%. Map: 9.05% of gcells above 85%, 0.37% above 100%, worst 106% on
  M6 at copy A's east edge (``runs/r20/try2_congestion.png``).
* The ten worst setup paths at SS after repair, +73.8 to +107.2 ps: the
  multiplier's count and compare registers (``r_count`` to ``r_carry``,
  ``cmp_zero``, ``cmp_negative``, ``r_nonzero``), its state to exponent
  (``r_state`` to ``r_exp[19..21]``), the load-store unit's ``ess`` to
  ``store_over`` and the adder's ``decide_step`` to ``increment_word_up``.
  None crosses the SRAM columns.
* Detailed routing: 0 violations. Extracted (sign-off's engine): setup
  +82.7 ps, hold +3.4 ps. The ECO stage ran one round (hold under 9 ps):
  1,368 hold buffers and 137 cells resized in both modes, 2,987 nets routed
  again, 0 violations. Final: setup +82.7 ps, hold +9.2 ps, 57,531 cells,
  8,461.8 um2, SLVT 3.18% of cells.
* ``make hold-correlation-dense`` on this layout: sign-off's extraction and
  the flow's final one alike read hold at most 8.00 ps below the route
  stage's estimate on the 10,687 endpoints under 30 ps (0.1% of them
  5.28 ps, median 0.17 ps; the ECO round's buffers included), within the
  10 ps margin.
* Free rows at the end: block 0.745, multiplier 0.664, adder 0.801,
  control 0.802, load-store 0.838, in front of copy A 0.701, of copy B
  0.863, of the staging SRAMs 0.841.

The whole sign-off run of this layout is ``runs/r21.rst``.
