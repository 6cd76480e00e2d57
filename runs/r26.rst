r26: where the released block's 20.30 mW goes
=============================================

Before any RTL line or setting of ``saone_vpu-lp`` was chosen, we measured
the released block as release 1.3 rebuilds it (``make signoff`` on
``16402e3``: ``8_patch.def`` equal to r15's, SIGNOFF PASS with 30 checks,
power 20.301 mW). Two new targets make the tables:

- ``make power-breakdown`` sums sign-off's per-instance power table
  (``build/signoff/saone_vpu/power/instances.tsv``) by class and unit with
  ``scripts/power_breakdown.py``, and by threshold flavor with
  ``scripts/power_by_flavor.py``. The stated 1.5 mW of each SRAM is the
  run's ``power_mw`` less the sum of the instances.
- ``make power-activity`` runs the workload on the RTL with waves
  (``tools/workload_vcd.sh``) and reads them with
  ``scripts/power_activity.py``: each clock gate's enabled share of
  ``clk``'s edges, each SRAM clock pin's edges against its reads and writes,
  and for every register group of 8 bits or more (from the synthesis
  register record, here ``build/resynth/reports/synth_registers.tsv`` of the
  1.1 RTL) the share of its clock's edges that load a new value.

Both scripts were seen failing on a bad input: ``power_breakdown.py`` on a
copy of the table without ``leakage_w`` (``FAIL .../instances.tsv: no column
leakage_w``, exit 1), ``power_activity.py`` on a register record cut to five
columns (``FAIL ...: a row without the six columns``, exit 1).

Sign-off's figures
------------------

::

  power 20.301 mW (internal 8.699, switching 1.628, leakage 0.973;
  clock 1.611, sequential 3.410, combinational 0.877, macro 14.403)
  workload 15,370 ns

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - SRAM stated (6 x 1.5)
     - 6
     -
     -
     -
     - 9.000
   * - SRAM Liberty (clock pins, data pins, leakage)
     - 6
     - 4.624
     - 0.005
     - 0.773
     - 5.403
   * - flops
     - 10,249
     - 3.220
     - 0.095
     - 0.048
     - 3.363
   * - clock buffers (tree 566, SRAM 12)
     - 578
     - 0.493
     - 1.033
     - 0.019
     - 1.546
   * - logic
     - 37,365
     - 0.252
     - 0.311
     - 0.092
     - 0.654
   * - repair buffers
     - 3,625
     - 0.020
     - 0.153
     - 0.018
     - 0.190
   * - clock gates
     - 22
     - 0.033
     - 0.020
     - 0.012
     - 0.065
   * - hold buffers
     - 2,618
     - 0.029
     - 0.010
     - 0.005
     - 0.044
   * - spares, port buffers, ties
     - 1,670
     - 0.029
     - 0.002
     - 0.004
     - 0.036

The design controls 10.527 mW: all but the SRAMs' stated 9.000 mW and their
leakage of 0.773 mW. Of that, the SRAM clock pins are 4.62 mW (each
regfile macro 1.019 mW, each staging macro 0.273 mW), the flops 3.36 mW,
the clock tree 1.55 mW and all the logic, repair and hold buffers 0.89 mW.

Flops by unit: multiplier 2.209 mW (3,748 flops), sequencer 0.512 (1,465),
adder 0.393 (3,179), load-store 0.096 (1,246), register file 0.084 (392),
configuration 0.068 (215). Logic by unit: multiplier 0.451, adder 0.096,
register file 0.050, sequencer 0.031, load-store 0.020, configuration
0.005 mW. Hold buffers draw 0.044 mW in all, repair buffers 0.190 mW.

Leakage by flavor (``power_by_flavor.py``):

.. list-table::
   :header-rows: 1

   * - Flavor
     - Cells
     - Share
     - Leakage (mW)
   * - SLVT
     - 753
     - 1.34%
     - 0.060
   * - LVT
     - 3,626
     - 6.46%
     - 0.047
   * - RVT
     - 51,748
     - 92.20%
     - 0.094
   * - SRAM
     - 6
     -
     - 0.773

Activity in the workload
------------------------

12,352 ``clk`` edges. Each unit's gate is enabled in this share of them:
multiplier 75.3%, configuration 78.1% (it counts multiply cycles),
register file 23.5%, adder 12.7%, sequencer 12.5%, load-store 6.4%; the
adder's 16 column gates 1.3%.

.. list-table:: SRAM clock pins
   :header-rows: 1

   * - Macros
     - ``rclk`` edges
     - Reads
     - ``wclk`` edges
     - Writes
     - Edges with no access
   * - register file copy A (2)
     - 2,904
     - 780
     - 2,904
     - 696
     - 74.6%
   * - register file copy B (2)
     - 2,904
     - 716
     - 2,904
     - 696
     - 75.7%
   * - staging buffers (2)
     - 788
     - 128
     - 788
     - 67
     - 87.6%

Register groups with the most clock edges that load nothing (124 groups,
9,552 bits; on average 34.2% of ``clk``'s bit edges load nothing):

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Clock
     - Edges
     - Loads
   * - multiplier ``operand`` (2 x 9 entries)
     - 1,152
     - multiplier gate
     - 9,303
     - 403 (4.3%)
   * - multiplier ``product`` (2 slots)
     - 1,024
     - multiplier gate
     - 9,303
     - 1,445 (15.5%)
   * - multiplier ``tail``
     - 168
     - multiplier gate
     - 9,303
     - 38 (0.4%)
   * - multiplier ``slot_job``
     - 104
     - multiplier gate
     - 9,303
     - 40 (0.4%)
   * - sequencer ``meta``
     - 832
     - sequencer gate
     - 1,549
     - 137 (8.8%)
   * - sequencer ``skid``
     - 108
     - ``clk``
     - 12,352
     - 451 (3.7%)
   * - sequencer ``response_skid``
     - 74
     - ``clk``
     - 12,352
     - 0
   * - configuration ``cmdcnt``
     - 32
     - configuration gate
     - 9,651
     - 471 (4.9%)
   * - configuration ``hold_rdata``
     - 32
     - configuration gate
     - 9,651
     - 5 (0.1%)
   * - adder ``cmd_meta_a``, ``cmd_meta_b``
     - 52
     - ``clk``
     - 12,352
     - 270 (1.1%)

Groups that load in most cycles are no candidates: ``mulcnt`` loads on
95.4% of its edges, the multiplier's pipeline rows (``m1_a``, ``m2_rows``,
``acc_sum``) on 40 to 51%, the sequencer's ``head`` and ``response_out``
load whenever they are empty, and ``pending_reads`` is a counter whose load
condition is every cycle.

What each lever can reach
-------------------------

From these figures (upper bounds, before the new gates' own power):

- SRAM clocks: a gate per pin clocks a regfile macro on 24 to 25% of the
  edges it takes now, and a staging macro on 12.4%, so 3.06 mW of the
  regfile macros' 4.08 mW and 0.48 of the staging macros' 0.55 mW can go:
  about 3.5 mW, more than the 3.05 mW the goal asks for. Our plan's rough
  1.5 to 2.5 mW was low because each macro's two pins take 1.345 pJ an
  edge whether the port is used or not.
- Register groups: a multiplier flop draws about 0.78 uW at full rate
  (2.209 mW for 3,748 flops clocked on 75.3% of edges). The operand,
  product, tail and slot groups skip about 1,600 flop-equivalents of full
  rate edges, so up to about 1.2 mW with the clock buffers below them;
  the sequencer's two skid registers about 0.1 mW; ``cmdcnt`` and
  ``hold_rdata`` about 0.03 mW; ``meta`` and the adder's ``cmd_meta``
  about 0.03 mW each.
- Threshold and size: the logic's leakage is 0.20 mW, of which SLVT cells
  are 0.060 mW from 753 cells. 92% of the cells are RVT already, so the
  lever is worth about 0.03 to 0.05 mW, but it matters for the leakage
  goal of 0.973 mW, which the released block meets with 0.3 uW to spare.
- Hold and repair buffers: 0.044 and 0.190 mW, so fewer buffers save at
  most a few tens of uW of power; their leakage counts for the leakage
  goal.

Chosen: the SRAM clock gates (12 gates), and register groups where the
saving is 0.03 mW or more and the load condition exists in the RTL:
the 18 operand entries, the two product slots (with their job and
counts) and the two tails in the multiplier, the sequencer's ``skid``
and ``response_skid``, and ``cmdcnt`` and ``hold_rdata`` in the
configuration unit. ``meta`` (32 entries of 26 bits, 0.03 mW) and the
adder's ``cmd_meta`` registers are not carried: 32 or more gates for
about 0.03 mW. Threshold by slack is carried for the leakage goal.
