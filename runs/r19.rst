r19: rebuild on a new machine, and a correlation layout through sign-off's layout checks
========================================================================================

Two things are recorded here: the release 1.1.1 layout rebuilt from commit
``3ceab6b`` on a new machine with an empty ``build/``, and a layout built
with ``signoff_correlation`` on, whose slew failure in r17 is traced and
mended in the ECO stage (``d5a945c``).

Rebuild of 3ceab6b
------------------

``make signoff`` ran from an empty ``build/`` on 4 flow threads and took
2,073 s (exit 0). The base check passed (``1_synth.v`` and ``7_final.def``
equal release 1.0's), the patch stage gave ``8_patch.def`` with sha256
``0e9624e6...`` as in r15, r16 and r18, and the whole sign-off run inside it
took 816 s and ended::

  figures: bench_add512_cycles=9 bench_mul512_cycles=256 synth_cells=47803 die_area_um2=17321 core_area_um2=16632
    cell_area_um2=8329.2 wire_length_um=3.913e+05 power_mw=20.301 period_ns=1.25 setup_slack_ns=0.048299
    hold_slack_ns=0.008839 timed_endpoints=42912 exceptions=14 excepted_endpoints=604 max_delays_ns=1.25
  SIGNOFF PASS saone_vpu: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the ``record`` check equal to ``runs/signoff.csv`` and mutants 6, 15 and
18 surviving as in r18. The own checks in the same call passed with r18's
figures: ``check-views`` 0.7, 0.5 and 0.4 ps at SS, TT and FF
(1,441 arcs each), the six hand-off SDC files within 0.001 ps in setup
and hold, both equivalence steps ``EQUIVALENT``, the floorplan, LEF, pin
and SLVT checks,
the scan shift (8 chains, 3,614 cycles) and the four-state reset test.
``make handoff`` then passed. ``.ci/run`` from a fresh clone with an empty
``HOME`` passed in 379 s.

Slew on a correlation layout
----------------------------

In r17 a layout built from the 1.0 RTL with ``signoff_correlation`` on
failed sign-off's ``electrical`` check on two pins, ``rebuffer21101/A``
and ``rebuffer21102/A``, at 0.3211 and 0.3202 ns against 0.32 ns, while
the flow's ECO stage, timing on sign-off's extraction, saw no violation.
The same layout was rebuilt here, stages 1 to 7 in 4 min 54 s, and gave
the same failure (``--only electrical``)::

  fail slew/func/SS: 2 pins over; worst rebuffer21101/A 0.3211 ns (at most 0.32), rebuffer21102/A 0.3202 ns (at most 0.32)
  fail slew/shift/SS: 2 pins over; worst rebuffer21101/A 0.3211 ns (at most 0.32), rebuffer21102/A 0.3202 ns (at most 0.32)

Cause. Both pins lie on the scan enable's tree: ``scan_en``, seven buffers,
then ``rebuffer16261`` (BUFx2) driving 17 inverters over 40 fF. Each mode
holds ``scan_en`` by case analysis. On the same database and parasitics
the router's timer gave ``rebuffer21101/A`` 54.6 ps at SS with the case
analysis and 320.8 ps without it: it gives a net held constant no slew
from its driver, where sign-off's timer does. The route stage's design
repair and the ECO stage's count both ran with the case analysis, so the
tree was never repaired for its real slew.

Change (``flow/eco.tcl``, ``flow/settings/eco.tcl``). With
``signoff_correlation`` on, the ECO stage counts slew and capacitance
violations on sign-off's extraction with the mode ports (``scan_en``) free
of case analysis, and a round runs on any; the round's design repair then
works with those ports free and a 2% margin on slew and capacitance
(the router read 320.8 ps where sign-off reads 321.1). The timing repair of
a round runs only on a timing miss, since a round started by one slew
otherwise padded 205 hold endpoints with 149 buffers at no change in
slack. With the setting off the stage writes ``6_eco.odb`` byte for byte
as before, so the later stages were not run again; ``make check-base``
passed and ``8_patch.def`` is still ``0e9624e6...``.

On the correlation layout the round found one slew violation, resized
``rebuffer16261`` from BUFx2 to BUFx12f (SLVT) and routed 2 nets again,
with 0 router violations, and read none after. Its final report read
``func`` setup +141.02 ps and hold +8.16 ps. Sign-off's checks that need
only the layout and the constraints, run on its final DEF and GDS (the
1.1 patch does not apply to another layout, and the RTL-bound checks
compare it with the 1.1 RTL)::

  PASS  placement    4 of 4 items passed, 35 s
  PASS  grid         7 of 7 items passed, 58 s
  PASS  structure    7 of 7 items passed, 58 s
  PASS  macros       11 of 11 items passed, 65 s
  PASS  crossings    7 of 7 items passed, 133 s
  PASS  lvs          7 of 7 items passed, 180 s
  PASS  electrical   13 of 13 items passed, 236 s
  PASS  parasitics   3 of 3 items passed, 236 s
  PASS  corners      11 of 11 items passed, 238 s
  PASS  slack        36 of 36 items passed, 238 s
  PASS  drc          3 of 3 items passed, 364 s
  PASS  routing      6 of 6 items passed, 440 s
  PASS  exceptions   3 of 3 items passed, 731 s
  PASS  clocks       16 of 16 items passed, 731 s
  PASS  constrained  19 of 19 items passed, 731 s
  PASS  sdc          21 of 21 items passed, 731 s
  figures: die_area_um2=17321 core_area_um2=16632 cell_area_um2=8323.2 wire_length_um=3.896e+05 period_ns=1.25
    setup_slack_ns=0.14103 hold_slack_ns=0.008146 timed_endpoints=42910 exceptions=14 excepted_endpoints=600
    max_delays_ns=1.25
  SIGNOFF PARTIAL ontree (not signed off): 16 passed; not run: lock, design, bench, coverage, mutants, gatesim, size,
    equiv, rtl, frozen, antenna, power, ir, rebuilt, levels, goals, faults, record

Sign-off's setup (+141.03 ps) and hold (+8.15 ps) again equal the flow's
final report within 0.1 ps. That layout is an experiment and is not
released. It was built in a checkout of ``d5a945c`` with
``signoff_correlation`` set to 1, by ``make final`` and
``make gds LAYOUT=7_final``, and checked with a copy of
``signoff/saone_vpu.toml`` named ``ontree.toml`` that differs only in the
stage (``7_final``) and the synthesized netlist (the 1.0 one,
``build/flow/1_synth.v``); sign-off names the run after that file.

``power`` and ``ir`` ran after them in a call of their own::

  PASS  power        4 of 4 items passed, 365 s
  PASS  ir           2 of 2 items passed, 509 s
  figures: power_mw=20.346

with 20.35 mW on the workload at SS and a drop of 0.434% on VDD and 0.455%
on VSS, both at an SRAM, so 18 of sign-off's checks passed on that layout.

Not run on the correlation layout: the checks bound to the 1.1 RTL and its
bench (design, bench, coverage, mutants, gatesim, size, equiv, rtl),
``frozen``, which compares against the 1.0 layout, and the project checks
(lock, goals, record), so it has not passed a whole run.

Why that layout has +141 ps of setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both builds are equal up to placement (``3_place.odb`` is the same file)
and differ from the clock-tree stage on, where the setting times gates
input by input. The difference in setup comes from the route stage's setup
repair on global routes (``5_route.log`` of each):

.. list-table::
   :header-rows: 1

   * - ``func`` setup at SS, flow's reading
     - Release layout
     - Correlation layout
   * - after the clock-tree stage
     - +45.3 ps
     - +38.6 ps
   * - global routes, before repair
     - +32.9 ps
     - +40.7 ps
   * - global routes, after repair
     - +32.9 ps: the repair sized 412 cells, read +28.6 ps timed in full
       and was taken back
     - +129.2 ps: a sizing of all cells together before detailed routing
       kept 751 changes (669 of them threshold-voltage swaps)
   * - final report
     - +38.1 ps (sign-off +48.3)
     - +141.0 ps (sign-off +141.0)

So the gain comes from that repair being kept in this build, not from the
extraction; why the router kept it here and took it back in the release
build was not traced further. The repair raised the
SLVT share from 1.34% to 2.3% of the cells (753 to 1,273), and left
55,859 cells, 8,323 um2 and 20.35 mW against 56,127, 8,329 um2 and
20.30 mW. Whether the repair is kept on a layout decides its setup margin;
r09 to r12 ended between +36 and +115 ps for the same reason.

Equivalence straight from the 1.1 RTL
-------------------------------------

Since r15 ``make equiv`` had proved the patched netlist against the 1.1 RTL
only through the 1.1 synthesized netlist: straight from the RTL the proof
ended undecided at 900 s. The two-step proof already gave the HALT spare
flop (``spare_0_5_15``) the name that the 1.1 synthesis gives the register
(``u_config/halt``); the straight proof now does the same, with the 1.1
synthesis's stages as hints (``spare_0_5_15`` takes the name
``u_config/halt$_SDFFE_PP0P_``). It ended ``EQUIVALENT`` (exit 0) in 18 s,
with registers free and ``scan_en`` at 0, and ``make equiv`` runs it as a
third proof (all three in 53 s).

The name is a hint only: registers are not paired one to one. With the
spare flop's D pin moved from ``eco_halt_next`` to ``eco_rmode_sel_n`` in a
copy of ``8_patch.v``, the same proof ended ``NOT-EQUIVALENT`` (exit 1)
after 12 min 46 s. ``make equiv-base`` is unchanged and passed.
