r27: saone_vpu-lp, the gated RTL laid out, two tries
=====================================================

The power product of ``doc/plan.rst`` (Power recovery): the 1.1 RTL with
``VPU_LOW_POWER`` on the released outline and pins, built with
``make TARGET-lp`` on 8 flow threads (the router's 4) with
``flow/settings/lp.tcl``. The levers are the ones r26 chose from the
measured breakdown: 12 SRAM clock gates, 26 register-group gates, RVT by
slack. Each try was judged on the workload's power at placement and after
the clock tree (``make stage-power-lp STAGE=3_place`` and ``4_cts``: the
stage's netlist runs the workload in the testbench, and the router's power
analysis reads its waves with estimated wires), then at global route
(``make global-route-lp``), then routed and signed off. The same stage
method on the released block's databases read 19.79 mW at placement and
20.00 mW after the tree, against sign-off's 20.30 mW on the routed layout.

Synthesis and floorplan
-----------------------

Synthesis with the define gave 46,282 cells against the 1.1 netlist's
47,803: the hold multiplexers in front of 2,714 gated flops are gone. The new
netlist has 60 clock gates (22 before): 8 on the register-file macros, 4 on
the staging macros, 18 on the operand entries, 2 on the product slots, 2
on the tails, 2 on the sequencer's skid registers and 2 in the
configuration unit.

The first floorplan stopped on its own check: copy B of the register file
(122.47 to 130.83 um) lay outside the adder band, which ended at
130.68 um. With 1,235 fewer multiplier cells (1,337 fewer in its band) the mean density fell, every
band sized from it widened, and the load-store band, cut from the east
edge, reached into the column. The multiplier's density share went from
0.90 to 0.85 (``flow/settings/lp.tcl``), which puts the band edges at
20.36, 76.14 and 131.87 um and copy B back inside the adder band. The start
is 55.11% of the released core, 0.89 points under the requirements' 56%, by
design: the outline is the released one and the netlist is smaller. The
floorplan check holds the outline's 390 rows, 2,925 sites and die area
instead (``outline_check``).

The SRAM clock step
-------------------

The first clock tree was built with the release's four SRAM buffer sizes
to choose from, and aimed the pins with BUFx12 and BUFx24. The product's
setting narrows the choice to the release's BUFx16f, so that each pin gets
the buffer the release gives it (review row P2), and both tries used it.
Each macro's two gates are fed from one net of its unit's branch: the
register file's from ``u_regfile/_0657_``, the root of its unit gate's
tree, the staging macros' from ``clknet_0_u_lsu__01374_``. At SS with
estimated wires the register-file pins came 2.7 to 7.8 ps from the mean of
their neighbouring registers and the staging pins 14.8 and 16.8 ps.

Try 1
-----

Settings as the speed grade's where they apply: route stage hold margin
10 ps, ECO rounds below 9 ps with a 9 ps margin, RVT by slack in the ECO
stage at a 60 ps margin.

* Placement: setup +69.7 ps (estimated wires). Workload power 14.14 mW.
* Clock tree: setup +60.4 ps, hold +3.4 ps after repair, 1,218 hold
  buffers. Workload power 14.78 mW: SRAMs 1.87 mW (5.39 in the release's
  tree database), flops 2.04 (3.43), clock buffers 0.82 (1.25), clock
  gates 0.085 (0.047). Leakage 1.080 mW: the 706 port buffers were SLVT
  BUFx3 from placement on (0.085 mW), where the release's tree stage had
  sized them to RVT BUFx2.
* Global route: setup +56.3 ps before repair and +78.4 after, hold -5.5
  ps before and +10.0 after; usage 33.36%, 14 gcell edges over the adjusted
  capacity, all on M6 over copy A, as in the released layouts (7 to 12);
  tightest 111%.
* Route and ECO: 1,424 hold buffers at the route stage, 1,095 in the ECO
  round; RVT by slack moved 3,179 of 3,626 SLVT and LVT logic cells to RVT
  (447 kept for the margin), the port buffers among them. 0 router
  violations.
* Sign-off: 14.838 mW, leakage 0.9676 mW (the goal 0.973), setup +60.1 ps
  at SS, hold +11.2 ps at FF; 28 checks passed, ``record`` failed for want
  of a row. The floorplan check failed on the 56% start, which it still
  held the product to.

Cause and fix. Power was 2.4 mW under the goal, so nothing more was needed
there. The leakage margin was 5 uW, and 3,737 hold buffers were 44% over
the release's 2,586. The correlation of this layout
(``make extraction-correlation-lp``) showed why: hold on sign-off's
extraction read within 0.2 ps of the route stage's estimate in the median
and up to 17.1 ps below it at the staging SRAMs' data pins, and the ECO
stage's own extraction equals sign-off's at every endpoint (0.00 ps). The
9 ps ECO margin therefore bought padding that sign-off does not need. A
hold repair on the tree database at a 25 ps margin took 7,072 buffers with
buffers alone and 6,469 with the kit's RVT delay cells freed
(``HB1xp67`` to ``HB4xp67``), which it took in place of chains. Carried
into try 2: delay cells for hold repair (``hold_delay_cells``), route stage
hold margin 5 ps, ECO rounds below 3 ps with a 3 ps margin, and the
floorplan check on the outline.

Try 2
-----

* Placement: setup +69.7 ps. Workload power 14.14 mW.
* Clock tree: 696 hold buffers (1,218 in try 1). Workload power 14.77 mW,
  leakage 1.072 mW before RVT by slack.
* Global route: setup +60.4 ps before repair and +80.5 after; hold -7.4
  ps before and +5.4 after. Usage 33.27% (M2 31.0, M3 41.3, M4 40.1, M5
  25.0, M6 34.6, M7 24.6%), 11 gcell edges over the adjusted capacity, all
  on M6 over copy A; tightest 112% at (103.7, 30.8) um, 2.1% of the die
  above 100%; map: 4.84% of gcells above 85% on their fullest layer, 0.23%
  above 100% (``runs/r27/try2_congestion.png``). Free-row density: block
  0.621, control 0.610, multiplier 0.619, adder 0.635, load-store 0.610,
  in front of copy A 0.650, copy B 0.707, the staging column 0.684.
* The ten worst setup paths at SS at global route, after repair, from
  +80.5 to +136.1 ps: the multiplier's round stage (``r_state[2]`` to
  ``r_exp[21]`` and ``r_exp[20]``, ``r_count[3]`` to ``r_carry`` and
  ``cmp_zero``), the load-store unit's address adder (``op_addr[1]`` to
  ``done_address[47]``, ``[49]`` to ``[51]``, ``copy_pair2[2]`` to
  ``store_inexact``), and ``m1_b[0]`` to ``m2_rows[44]``. The enable of
  every new gate had at least +163.6 ps (the product slot gates, from
  ``m0_column[2]``).
* Route and ECO: 1,559 hold buffers at the route stage; the ECO stage read
  setup +60.1 ps and hold +4.5 ps on sign-off's extraction, above its 3 ps,
  so it ran no round. RVT by slack moved 3,162 of 3,625 cells (463 kept).
  0 router violations.
* Sign-off: 14.821 mW, leakage 0.963 mW, setup +60.3 ps at SS (the worst
  endpoint is a product slot gate's enable, which RVT by slack brought down
  to its margin), hold +4.5 ps at FF; 2,255 hold buffers in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release (r26)
     - Try 1
     - Try 2
   * - power at placement (stage method)
     - 19.79 mW
     - 14.14 mW
     - 14.14 mW
   * - power after the tree (stage method)
     - 20.00 mW
     - 14.78 mW
     - 14.77 mW
   * - power, sign-off
     - 20.30 mW
     - 14.84 mW
     - 14.82 mW
   * - leakage, sign-off
     - 0.9733 mW
     - 0.9676 mW
     - 0.9630 mW
   * - setup at SS / hold at FF
     - +48.3 / +8.8 ps
     - +60.1 / +11.2 ps
     - +60.3 / +4.5 ps
   * - hold buffers (tree, route, ECO)
     - 2,586
     - 1,218 + 1,424 + 1,095
     - 696 + 1,559 + 0

Try 2 is the product: it meets 17.25 mW with 2.43 mW to spare at the
first well-founded attempt, so no third try was made. Its whole sign-off
run, own checks and hand-off are in r28.

Not carried, with the reason: downsizing by slack (the logic's leakage is
0.063 mW after RVT by slack); gates on the sequencer's ``meta`` entries and
the adder's ``cmd_meta`` registers (about 0.03 mW each, r26); the 47
``ICGx8DC`` SLVT clock gates, to which the tree stage sizes the gates (26
uW of leakage), because a flavor change on a clock gate after the hold
repair would move clock arrivals.
