r30: release 1.4.1, the power product's slot and tail assertions
=================================================================

Release 1.4 (``4fa4b66``) took the RTL assertions on the multiplier's
product slots and tails out of ``saone_vpu-lp`` after they failed in
sign-off's bench simulator, with the cause not found (``runs/r28.rst``).
This run puts them back, finds the cause, and records it. No target, budget,
locked file or released layout changes; the RTL changes only in assertions,
and every synthesized netlist is byte for byte as before.

Reproduction
------------

The 1.4 form (``tests/cases/assertion_forms/loop_names_gated_clock.patch``)
asserts, for each slot ``s`` of the generate loop ``g_product_slot``, on
``posedge gated_clk`` and by the loop's own names ``slot_start`` and
``slot_column``, that the slot loads where its hold multiplexer loaded and
holds otherwise. Put back into the RTL, ``signoff run
signoff/saone_vpu_lp.toml --only bench --out DIR`` ended ``FAIL bench, 6 of
15 items passed``: nine runs stopped at the first multiply on the start
assertion of ``g_product_slot[1]`` (``workload``, ``arith``, ``divide``,
``ordering``, ``config``, ``reset_core``, ``reset_cfg``, ``random``,
``halt``); ``loadstore`` and ``reset_read``, which multiply nothing, passed.
The run's ``build.log.cmd`` was run again with ``--trace`` and
``tests/cases/wave_dump.sv``, and the bench on past the failures
(``+verilator+error+limit``); the project's simulator ran the same RTL with
waves. ``make assert-waves-lp`` makes both and prints the tables below
(``scripts/assert_waves.sh``, ``scripts/wave_table.py``; its Verilator
build reads the locked gate model).

Which clock gate model each simulator reads for the RTL: sign-off's bench
builds its own model of ``ICGx1_ASAP7_75t_L`` from the kit's Liberty (a
latch that is open while ``CLK`` is low, and ``GCLK = CLK & latch``) and
does not read ``tb/models``; the project's simulator reads the locked
``tb/models/ICGx1_ASAP7_75t_L.sv``, the same function. The Verilator build
with the locked model gave the same waves as sign-off's own build, run
again with tracing, on every column below but the latches from 0 to
1,000 ns of ``arith``, and the same 1,000 failed assertions; sign-off's
model is built untraced, so the latch columns come from the locked model.

Waves
-----

Each row is a rising edge of ``clk``. A column gives the value just before
the edge, which is what an assertion clocked there samples; the gated
clocks (``gclk``, ``s0_clk``, ``s1_clk``, ``t0_clk``, ``t1_clk``) give their
value in the edge's time step, 1 where they pulse. ``g_en`` and ``g_lat``
are the unit gate's enable and latch, ``s0_en`` and ``s0_lat`` those of
slot 0's gate, ``t0_en`` and ``t0_lat`` those of its tail's, and so on for
slot 1; ``m0_started`` is a register of the unit's gated clock before the
edge and ``m0_started_after`` after it; ``product1`` and ``tail1`` are the low 16
bits of ``product[1]`` and ``tail[1]``, ``job1`` is ``slot_job[1]`` and
``op_job`` is ``op_cur.job``. The bench draws its stalls from each
simulator's own random numbers, so the first multiply comes 30 ns later in
the project's simulator. It holds the slots, which have no reset, unknown
(x) until they first load.

Verilator (``arith``), around slot 0's first start; the start assertion of
slot 1 failed at the edge of 515.625 ns (printed as ``[516000]``, the
module's 1 ns unit)::

         t_ns  g_en  g_lat  gclk  s0_en  s0_lat  s0_clk  s1_en  s1_lat  s1_clk  t0_en  t0_lat  t0_clk  t1_en  t1_lat  t1_clk  start0  start1  m0_started  m0_started_after  product1  tail1            job1          op_job
      511.875     1      1     1      0       0       0      0       0       0      0       0       0      0       0       0       0       0           0                 0      0000   0000  00000000000000  000045fffffcef
      513.125     1      1     1      0       0       0      0       0       0      0       0       0      0       0       0       0       0           0                 0      0000   0000  00000000000000  000045fffffcef
      514.375     1      1     1      1       1       1      0       0       0      0       0       0      0       0       0       1       0           0                 1      0000   0000  00000000000000  000045fffffcef
      515.625     1      1     1      0       0       0      0       0       0      0       0       0      0       0       0       0       0           1                 1      0000   0000  00000000000000  000045fffffcef
      516.875     1      1     1      0       0       0      0       0       0      0       0       0      0       0       0       0       0           1                 1      0000   0000  00000000000000  000045fffffcef

Around slot 1's first start; the hold assertion of slot 1 failed at
634.375 ns::

         t_ns  g_en  g_lat  gclk  s0_en  s0_lat  s0_clk  s1_en  s1_lat  s1_clk  t0_en  t0_lat  t0_clk  t1_en  t1_lat  t1_clk  start0  start1  m0_started  m0_started_after  product1  tail1            job1          op_job
      630.625     1      1     1      0       0       0      0       0       0      0       0       0      0       0       0       0       0           0                 0      0000   0000  00000000000000  000045000010eb
      631.875     1      1     1      0       0       0      0       0       0      0       0       0      0       0       0       0       0           0                 0      0000   0000  00000000000000  000045000010eb
      633.125     1      1     1      0       0       0      1       1       1      0       0       0      0       0       0       0       1           0                 1      0000   0000  00000000000000  000045000010eb
      634.375     1      1     1      0       0       0      0       0       0      0       0       0      0       0       0       0       0           1                 1      0000   0000  000045000010eb  000045000010eb
      635.625     1      1     1      0       0       0      0       0       0      0       0       0      0       0       0       0       0           1                 1      0000   0000  000045000010eb  000045000010eb

The project's simulator (``arith``), around each slot's first start; no
assertion failed and the run ended ``BENCH PASS``::

         t_ns  g_en  g_lat  gclk  s0_en  s0_lat  s0_clk  s1_en  s1_lat  s1_clk  t0_en  t0_lat  t0_clk  t1_en  t1_lat  t1_clk  start0  start1  m0_started  m0_started_after  product1  tail1  job1          op_job
      541.875     1      1     1      0       0       0      0       0       0      0       0       0      0       0       0       0       0           0                 0         x      x     x  000045fffffcff
      543.125     1      1     1      0       0       0      0       0       0      0       0       0      0       0       0       0       0           0                 0         x      x     x  000045fffffcff
      544.375     1      1     1      1       1       1      0       0       0      0       0       0      0       0       0       1       0           0                 1         x      x     x  000045fffffcff
      545.625     1      1     1      0       0       0      0       0       0      0       0       0      0       0       0       0       0           1                 1         x      x     x  000045fffffcff
      546.875     1      1     1      0       0       0      0       0       0      0       0       0      0       0       0       0       0           1                 1         x      x     x  000045fffffcff

         t_ns  g_en  g_lat  gclk  s0_en  s0_lat  s0_clk  s1_en  s1_lat  s1_clk  t0_en  t0_lat  t0_clk  t1_en  t1_lat  t1_clk  start0  start1  m0_started  m0_started_after  product1  tail1            job1          op_job
      659.375     1      1     1      0       0       0      0       0       0      0       0       0      0       0       0       0       0           0                 0         x      x               x  000045000010e4
      660.625     1      1     1      0       0       0      0       0       0      0       0       0      0       0       0       0       0           0                 0         x      x               x  000045000010e4
      661.875     1      1     1      0       0       0      1       1       1      0       0       0      0       0       0       0       1           0                 1         x      x               x  000045000010e4
      663.125     1      1     1      0       0       0      0       0       0      0       0       0      0       0       0       0       0           1                 1      0000      x  000045000010e4  000045000010e4
      664.375     1      1     1      0       0       0      0       0       0      0       0       0      0       0       0       0       0           1                 1      0000      x  000045000010e4  000045000010e4

Both simulators show the design doing what the hold multiplexers did. At
514.375 and 544.375 ns slot 0 starts; slot 1's gate stays shut
(``s1_en`` 0, ``s1_clk`` 0) and slot 1 holds. At 633.125 and 661.875 ns
slot 1 starts: its gate pulses in that edge's time step and the slot takes
the start branch (``product1`` cleared, ``job1`` loaded from ``op_job``).
That branch reads ``slot_start``, which ``m0_started``, a register of the
unit's gated clock, clears at the same edge (0 before, 1 after), so in both
simulators the gate behind the unit gate clocked its registers on the
values from before the edge, as the hold multiplexer's registers on
``gated_clk`` did.

Cause
-----

The assertions sampled the wrong slot's condition in sign-off's simulator.
At 515.625 ns slot 1's start assertion read an antecedent of 1 though
``start1`` was 0 at the edge before; at 634.375 ns its hold assertion read
an antecedent of 1 (slot 0 idle) though slot 1 had just started. Both are
slot 0's values. Verilator 5.046 keeps one delayed copy (``$past``, and the
left side of ``|=>``) of an expression that is written alike in every pass
of a generate loop, and gives it to every pass. That is right for a name of
the module, which has one value, and wrong for a name the loop declares,
which has one value in each pass. In the C++ of
sign-off's own bench build, the copies of the three slot conditions are
written from slot 0 alone, and both slots' checks read them::

    __Vdly___Vpast_109_1 = __Vsampled_TOP__g_product_slot__BRA__0__KET____DOT__slot_start;
    __Vdly___Vpast_112_1 = (__Vsampled_TOP__g_product_slot__BRA__0__KET____DOT__slot_column & ...
    __Vdly___Vpast_115_1 = (1U & (~ (__Vsampled_TOP__g_product_slot__BRA__0__KET____DOT__slot_start | ...
    line 1158 (start):  slot[0] reads _Vpast_109, _Vpast_110   slot[1] reads _Vpast_109, _Vpast_110
    line 1159 (column): slot[0] reads _Vpast_112, _Vpast_113   slot[1] reads _Vpast_112, _Vpast_125
    line 1161 (hold):   slot[0] reads _Vpast_115, _Vpast_116   slot[1] reads _Vpast_115, _Vpast_127

No copy anywhere reads slot 1's ``slot_start`` or ``slot_column``. The two
tail assertions, whose conditions carry ``1'(s)``, got copies of their own
(118 and 129, 121 and 131). The shared ``_Vpast_110`` is
``$past(op_cur.job)``, the same value for both slots.

The forms of ``tests/cases/assertion_forms``, each run with ``make
assert-faults-lp GATING_FAULTS=PATCH`` (a correct form is one in which no
assertion fails), separate the two things that changed between the forms:

.. list-table::
   :header-rows: 1

   * - Form
     - Sign-off's bench simulator
     - The project's simulator
   * - by the loop's names on ``gated_clk`` (release 1.4's)
     - fails, slot 1, start assertion
     - passes
   * - by the loop's names on ``clk``
       (``loop_names_free_clock.patch``)
     - fails, slot 1, hold assertion
     - passes
   * - with the slot's index on ``gated_clk``
       (``indexed_gated_clock.patch``)
     - passes
     - passes
   * - with the slot's index on ``clk`` (the RTL now)
     - passes
     - passes

So the loop's names are the cause, not the gated clock, the cell model or
the order of the gates. The same fault in a small bench
(``tests/cases/generate_past_tb.sv``: two registers in a generate loop, each
with a load and a hold assertion) gives, in ``make assert-hazard``::

    variant          expected  Verilator                      simulator
    names            pass      stop (generate_past_tb.g[1])   pass
    names_broken     stop      pass                           stop (assertion)
    indexed          pass      pass                           pass
    indexed_broken   stop      stop (generate_past_tb.g[1])   stop (assertion)
    PASS assert-hazard: the indexed form passes the correct register and stops the broken one in both simulators

By the loop's names, Verilator fails a correct register and passes one that
loads from the other's condition; the project's simulator judges both
rightly. With the indexed block of the small bench replaced by the names,
``scripts/assert_hazard.sh`` ends ``FAIL assert-hazard`` (exit 1).

Order of a gate behind a gate. In sign-off's build, the unit gate's output
``gated_clk`` and the slot gates' ``slot_clk`` are computed in the
scheduler's active region, in that order (``_act_comb__TOP__0`` and
``__TOP__1``), before the triggers are evaluated, so ``clk``, ``gated_clk``
and ``slot_clk`` rise in one pass and every register of all three clocks
then takes its value from before the edge. The project's simulator follows
the language's scheduling; both appear in the waves above.

Reach. The fault touches assertions only, never the design's registers or
gates, so no run's results could be wrong through it; it can make an
assertion in a loop check another pass's condition, failing a correct
design or passing a broken one. In the power product: the operand entries'
assertions index ``write_enable[copy][e]``, and each of their 36 assertions
(18 entries) reads delayed copies of its own (``_Vpast_1`` to
``_Vpast_107``); the
register file's read-gate assertion (``|->``, no delayed copy) reads each
macro's own request bits in all four passes; the skid registers,
``cmdcnt`` and ``hold_rdata`` are not in loops. The three released products
carry no concurrent assertion; their one immediate assertion (the
multiplier's ``l0 >= 0``) keeps no copy. Every clock gate of theirs sits on
``clk`` itself (units, the adder's columns), with no gate behind a gate, and
their runs pass in both simulators (``make bench-sim``, ``-dense``,
``-900``: 11 runs each).

Fix
---

The slot and tail assertions are back in the RTL, on ``clk`` as the other
groups' are, with the unit gate's enable (the hold multiplexers loaded only
on ``gated_clk``) and every condition written out with the slot's index
(``slot_open && m0_slot == 1'(s)``, ``column_done && m3_slot == 1'(s)``),
which are the hold multiplexers' own conditions in the sources with the
define off. The start assertion now checks every field that loads
(``product``, ``product_sticky``, ``column_carry``, ``slot_job``,
``slot_a_count``, ``slot_b_count``), the column assertion the shift and
that the job fields hold, the hold assertion all six, and the tail's two
as before. In the C++ of sign-off's build each slot's conditions now have
copies of their own; only ``$past(op_cur.job)``, ``a_count``, ``b_count``
and the tail's sum, the same value for both slots, are shared. The command
counter gains its load assertion (reset, write or count loads the value the
multiplexer gave), so every one of the 26 gated groups is asserted to load
and to hold.

Faults. ``make assert-faults-lp`` applies each patch of
``tests/cases/gating_faults`` to a copy of the RTL and runs the locked
testbench's runs on it in both simulators (``scripts/assert_faults.sh``);
a fault passes only when both stop on an RTL assertion:

.. list-table::
   :header-rows: 1

   * - Fault (patch)
     - Sign-off's bench simulator stopped at
     - The project's simulator stopped at
   * - ``slot_gate_other_slot``: each slot's gate opens on the other slot's
       start and column enables
     - slot start, ``vpu_multiplier.sv:1161``, slot 0 (``workload``)
     - slot start, ``:1161`` (``workload``)
   * - ``tail_gate_other_slot``: each tail's gate opens on the other
       slot's final column
     - tail hold, ``:1174``, slot 1 (``workload``)
     - tail load, ``:1172`` (``workload``)
   * - ``operand_gate_next_entry``
     - operand load, ``:687``, copy 0 entry 1 (``workload``)
     - operand load, ``:687`` (``workload``)
   * - ``read_gate_other_bank``
     - read gate, ``vpu_regfile.sv:131``, copy 1 bank 0 (``workload``)
     - read gate, ``:131`` (``workload``)
   * - ``skid_gate_on_issue``
     - skid hold, ``vpu_sequencer.sv:132`` (``workload``)
     - skid hold, ``:132`` (``workload``)
   * - ``response_skid_gate_on_pop``
     - response skid hold, ``:512`` (``arith``)
     - response skid hold, ``:512`` (``workload``)
   * - ``cmdcnt_gate_no_reset``
     - ``cmdcnt`` load, ``vpu_config.sv:319`` (``reset_core``)
     - ``cmdcnt`` load, ``:319`` (``reset_core``)
   * - ``cmdcnt_gate_no_write``
     - ``cmdcnt`` load, ``:319`` (``ordering``)
     - ``cmdcnt`` load, ``:319`` (``ordering``)
   * - ``hold_gate_on_count``
     - ``hold_rdata`` hold, ``:361`` (``ordering``)
     - ``hold_rdata`` hold, ``:361`` (``arith``)

Each simulator's column names the first of the bench's runs, in the design
description's order, that stopped on an assertion. The load assertion of ``cmdcnt`` is
new in this release; the slot and tail ones are back.

With a patch that changes only a comment, the script ended ``FAIL fault
comment_only: Verilator no assertion failed; simulator no assertion
failed`` (exit 1).

Every run in both simulators. ``make bench-sim-lp`` makes the eleven runs of
the locked testbench in the project's simulator (``tools/bench_sim.sh``),
beside sign-off's ``bench``; both are in ``make ci`` (``ci-rtl-lp`` runs
sign-off's ``design`` and ``bench`` on the product) and in ``make
signoff-lp``.

Netlists
--------

Synthesis ran again on each build whose sources changed: every netlist is
byte for byte as before (``1_synth.v`` of the released base
``f7823f08...``, of the 1.1 RTL ``19daadec...``, of the derivative
``19daadec...``, of the speed grade ``f3704dd2...``, of the power product
``61b05a6c...``). The power product's stages ran again (``make gds-lp``)
and gave the same ``7_final.def`` ``59afd907...`` and ``7_final.v``
``f7039798...``. The released layouts were not rebuilt: their netlists are
unchanged, and their release runs below judge the recorded layouts against
the new sources.

The 22 unread multiplier bits
-----------------------------

The unit-output proof leaves out registers that no output reads. The
synthesis register reports (``build/lp/reports/synth_registers.tsv`` and
``build/resynth/reports/synth_registers.tsv``) give each of the 22 as
``removed``, ``unused``, in the power product and in the 1.1 netlist alike;
none is in the product's synthesized or final netlist, so no logic of the
product serves them:

- ``slot_job[47:44]`` and ``slot_job[103:100]`` (8), ``op_cur[47:44]`` and
  ``op_next[47:44]`` (8): bits 9 to 6 of the job's precision. The round
  stage reads the precision only in ``6'({count, 6'd0} - prec)``, the
  zeros below the kept bits in the last word, which needs bits 5 to 0.
- ``m2_rows[81:80]``, ``[163:162]``, ``[245:244]`` (6): the top two bits of
  the first three 82-bit rows that the multiplier's second stage registers,
  which the compressor tree after it does not read.

The 1.1 sources keep them, as before. The start assertion now checks all of
``slot_job``, these eight bits included, in both simulators.

Sign-off
--------

All on the tree of ``6e44ad6``, which holds the code of this release (the
release commit adds this record, the documents and two columns of the wave
tables), one whole run at a time.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Closing line
   * - ``make gds-lp`` (the stages again, their inputs unchanged in content)
     - 198 s
     - ``7_final.def`` ``59afd907...``, ``7_final.v`` ``f7039798...``, r28's
   * - ``make signoff-lp`` (whole run, own checks, ``equiv-layout``,
       ``equiv-gating``, ``bench-sim``, ``assert-faults``,
       ``assert-hazard``)
     - 1,381 s
     - ``SIGNOFF PASS saone_vpu-lp: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults`` (``bench`` 15 of 15, ``record``
       17 of 17); ``PASS bench-sim: 11 runs``; ``PASS assert-faults: 9
       faults, each stopped by an assertion in both simulators``; ``PASS
       assert-hazard``; all five gated units ``EQUIVALENT``; clocks, views,
       hand-off SDC (0.001 ps), 767 pins (0 differences), SLVT, scan shift
       and four-state reset pass
   * - ``signoff run signoff/saone_vpu_lp.toml --release --out
       build/signoff/release_lp``
     - 617 s
     - ``SIGNOFF PASS saone_vpu-lp: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``

Every figure of the whole run equals r28's but the bench's wall time
(``rtl_simulation_s`` 6.37 s against 4.40 s): power 14.821 mW, leakage
0.963 mW, setup +60.3 ps and hold +4.5 ps, lines 99.66% and branches
98.92%, mutants 28 of 30. In sign-off's ``bench`` all eleven runs passed
with the slot and tail assertions in; ``make bench-sim-lp`` passed the same
eleven in the project's simulator.

The derivative, the speed grade and the released block keep their
netlists, so their layouts stand as recorded; their ``signoff run
--release`` on the new sources is below.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Closing line
   * - ``signoff run signoff/saone_vpu.toml --release --out
       build/signoff/release_saone_vpu``
     - 665 s
     - ``SIGNOFF PASS saone_vpu: 30 passed; not applicable: antenna,
       rebuilt, levels, faults`` (``frozen`` against the 1.0 layout and
       ``record`` among the 30)
   * - ``signoff run signoff/saone_vpu_dense.toml --release --out
       build/signoff/release_saone_vpu_dense``
     - 705 s
     - ``SIGNOFF PASS saone_vpu-dense: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/saone_vpu_900.toml --release --out
       build/signoff/release_saone_vpu_900``
     - 582 s
     - ``SIGNOFF PASS saone_vpu-900: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``

The derivative's first release run ended ``SIGNOFF FAIL`` on ``drc`` and
``lvs`` (592 s): this build folder held its final DEF and netlist
(``df2c81a8...``, ``e3d4b599...``, r21's) but no GDS. ``make gds-dense``
and ``make gds-900`` merged both GDS files without running a stage, the
DEF and netlist hashes unchanged (the grade's ``d36f31f3...``,
``754d5f24...``, r24's), and the runs above followed.

Release 1.4.1 is commit ``252891b``, which adds this record to the tree of
``6e44ad6``. ``.ci/run`` passed on it in a fresh clone with an empty
``HOME`` in 896 s, ``make ci`` with ``bench-sim``, ``ci-rtl-lp``
(``design`` and ``bench`` of the product), ``bench-sim-lp``,
``assert-hazard`` and ``PASS assert-faults: 9 faults, each stopped by an
assertion in both simulators`` among its steps.
