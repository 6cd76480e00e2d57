r15: the release 1.1 patch on the 1.0 layout
=============================================

Release 1.1 adds the layout revision to ID (bits 11:8 = 1) and HALT to RMODE
(bit 1, which stops CMDCNT and MULCNT). The change is made in metal only:
the patch stage (``flow/patch.tcl``, settings in
``flow/settings/patch.tcl``) connects spare cells of the routed 1.0
database and routes again only the nets whose pins change.

Base
----

Stages 1 to 7 take the 1.0 RTL from ``base/1.0`` (only
``rtl/vpu_config.sv`` differs). Synthesis from there gave the 1.0 netlist
again, byte for byte (``1_synth.v``, sha256 ``f7823f08...``), so every
later stage kept its checksum and the final DEF stayed the one of release
1.0 (``7_final.def``, sha256 ``3c9863b0...``, the DEF of r13 and r14).
``make check-base`` compares both with ``base/1.0/layout.sha256``. The
clean rebuild of every stage is r16.

The change on spares
--------------------

In terms of the 1.0 netlist's nets (named in the settings file):

- HALT: the spare flop nearest the RMODE flop, next state
  ``rst_n & (write_rmode ? cross_wdata[1] : halt)`` from an AOI22 and a
  NOR2; an inverter gives HALT from the flop's QN, which stays on its scan
  chain.
- Counters: the response and busy inputs of CMDCNT's and MULCNT's count and
  hold terms move to ``response_sent & !halt`` and ``mul_busy & !halt``,
  one NOR2 each, from the inverted outputs already there.
- RMODE read: ``hold_rdata[1]``'s read term takes
  ``cross_select == 2 & !cross_write & halt`` through an OAI21 fed by a
  NOR2 and two NAND2.
- ID read: ``south_rdata[8]``'s next value ORs in the ID read's load
  condition, the net that sets the ID's one bits, through an AOI21 with both
  AND inputs on one net and an inverter, ahead of the hold buffer.

The gates of each master take the free spares that put them nearest, in
sum, to the 1.0 cells they join. A first choice, greedy in list order, put
three gates 17 um south in ``spare_0_4`` and cost the shift mode's worst
crossing path 40 ps; the least-total choice and the AOI21 in place of a
fifth NOR2 keep all but one gate in ``spare_0_5``.

Spares used (patch report, ``build/flow/reports/patch.txt``)::

  role         instance         master                 group        place (um)
  halt_flop    spare_0_5_15     SDFHx1_ASAP7_75t_R     spare_0_5    10.962 98.010
  halt         spare_0_5_8      INVx2_ASAP7_75t_L      spare_0_5    11.124 97.470
  halt_keep_n  spare_0_5_14     AOI22x1_ASAP7_75t_L    spare_0_5    10.314 98.010
  halt_next    spare_0_5_6      NOR2x1_ASAP7_75t_L     spare_0_5    12.258 97.200
  count_resp   spare_0_5_7      NOR2x1_ASAP7_75t_L     spare_0_5    10.206 97.200
  count_busy   spare_1_5_7      NOR2x1_ASAP7_75t_L     spare_1_5    30.024 97.470
  rmode_sel    spare_0_5_5      NOR2x1_ASAP7_75t_L     spare_0_5    11.880 96.660
  rmode_sel_n  spare_0_5_2      NAND2x1_ASAP7_75t_L    spare_0_5    10.692 97.200
  halt_read_n  spare_0_5_3      NAND2x1_ASAP7_75t_L    spare_0_5    11.016 97.200
  read_bit1    spare_0_5_13     OAI21x1_ASAP7_75t_L    spare_0_5    12.312 97.470
  id_rev_n     spare_0_5_12     AOI21x1_ASAP7_75t_L    spare_0_5    11.826 97.200
  id_rev       spare_0_5_9      INVx2_ASAP7_75t_L      spare_0_5    10.800 97.740

Spares left (gates and the flop, ties aside; 14 a group before): 492 of
504. ``spare_0_5`` keeps 3 (a NAND2 and both BUFx2), ``spare_1_5`` keeps
13, and the other 34 groups keep all 14.

Nets rerouted: 31. Eleven are new (``eco_count_busy``,
``eco_count_response``, ``eco_halt``, ``eco_halt_keep_n``,
``eco_halt_next``, ``eco_halt_read_n``, ``eco_id_revision``,
``eco_id_revision_n``, ``eco_read_bit1``, ``eco_rmode_sel``,
``eco_rmode_sel_n``). Twenty existed: ``_0059_``, ``_1033_``,
``u_config/_0236_``, ``_0249_``, ``_0250_``, ``_0251_``, ``_0349_``,
``_0390_``, ``_0563_``, ``_0564_``, ``_0707_``, ``_0708_``, ``_0772_``,
``_0785_``, ``u_multiplier/_09692_``, ``u_sequencer/_01453_``, the flop's
scan net ``spare_0_5_15_scan``, and the tie nets ``spare_0_5_low0``,
``spare_0_5_low1`` and ``spare_1_5_low0``. A comparison of the two DEFs'
net sections found these 31 and no other net changed; the special nets
are unchanged. In the first run, which used ``spare_0_4``, the router had
also moved two neighbouring nets; this one moved none. The detailed route
took about a second, with 0 violations.

Sign-off's ``frozen`` check (ports, clock_tree, placement, base_layers,
pins, pin_order, outline against ``7_final.def``): 7 of 7 passed, cells
added 0, removed 0, resized 0, moved 0, nets rerouted 31.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r13, r14)
     - 1.1 (this run)
   * - sign-off, func, setup at SS
     - +48.3 ps
     - +48.3 ps
   * - sign-off, func, hold at FF
     - +8.8 ps
     - +8.8 ps
   * - sign-off, shift, setup at SS
     - +594.0 ps
     - +575.3 ps
   * - sign-off, shift, hold at FF
     - +8.8 ps
     - +8.8 ps
   * - flow's extraction, func, setup at SS / hold at FF
     - +38.1 / +7.3 ps
     - +38.1 / +7.3 ps
   * - flow's extraction, shift, setup at SS / hold at FF
     - +581.0 / +7.3 ps
     - +564.6 / +7.3 ps

No repair was needed, so no spare buffer serves as delay. Worst paths
through a changed net, flow's extraction (patch report):

- func, setup at SS: +176.5 ps, ``u_multiplier/m3_valid`` through the
  multiplier's busy AND tree, ``spare_1_5_7`` (the busy gate) and MULCNT's
  hold term to ``u_config/mulcnt[8]``.
- func and shift, hold at FF: +28.7 ps, ``spare_0_5_15/QN`` (HALT) to the
  scan input of ``u_config/mulcnt[4]``.
- shift, setup at SS: +564.6 ps, ``u_config/cross_select[1]`` (cfg_clk) to
  ``u_config/mulcnt[8]`` under the crossing's 1.25 ns maximum delay; its
  select nets now also reach the RMODE read gates.

Whole sign-off
--------------

``signoff run signoff/saone_vpu.toml --record -j 8`` on ``30c7ba9``:
``SIGNOFF PASS saone_vpu: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record`` in 1,777 s (29 min 37 s with the other runs of
this session beside it). ``runs/signoff.csv`` holds its figures. Besides
the timing above: 56,127 placed cells, 47,803 in the 1.1 synthesized
netlist, cell area 8,329.2 um2, power 20.30 mW at SS in the workload (SRAMs
14.40 mW, estimate), IR drop 0.455% (estimate), DRC 0, router 0, LVS pass,
equiv and rtl pass against the 1.1 synthesized netlist and the 1.1 RTL,
bench 15 of 15 items with the new halt run, lines 99.66%, branches 98.93%.
Mutants 27 of 30 (90%), control 20 of 20: survivors 6 and 18 as in r05,
and 15 (``u_multiplier.op_push`` stuck at 1 in ``if (!op_cur_valid)``),
which r13's run proved equivalent and r14's and this run left undecided.
None of the 30 fell in the new logic.

Own checks on the patched layout
--------------------------------

- ``make equiv``: the 1.1 synthesized netlist against the 1.1 RTL, then the
  patched netlist against it with the HALT flop named as synthesis names
  the register; both EQUIVALENT (exit 0), 92 s with the patch stage run
  again beside it. Proofs straight from the RTL, with the stages of the 1.1
  or the 1.0 synthesis as hints, ended undecided at 900 s (exit 2), and the
  second step without the name at 600 s, which fails.
- ``make check-lef-base``: 767 pins and the size 161.19 x 107.46 um equal
  the 1.0 abstract's, 0 differences. ``make check-lef``, ``check-pins``
  (92 twin pairs in the database and the LEF), ``check-slvt`` (1.34%) pass.
- ``make check-views``: Liberty against flat timing 0.6, 0.4 and 0.4 ps at
  SS, TT and FF.
- ``make compare-liberty-base`` (pins whose values moved more than 0.5 ps
  or fF against the 1.0 views): ``cfg_n_rdata[8]``'s setup and hold by up
  to 43.1 ps at SS, 30.1 at TT and 22.9 at FF (its path gained the AOI21
  and inverter); ``cfg_n_write`` by 2.8 ps at TT; eight more pins at SS by
  0.5 to 1.3 ps. The clock-to-output tables of ``cfg_n_write`` (SS, FF) and
  ``cfg_n_addr[4]`` (SS) were written on other indices, so they are not
  compared by value. No arc was added or lost.
- ``make scan-test``: eight chains shift (132 and 7 x 1,455 flops);
  ``make reset-x-test``: no control output unknown after reset.
