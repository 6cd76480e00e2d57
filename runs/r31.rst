r31: layout revision 2, the logic patch and the ECO on release 1.1.1's layout
=============================================================================

Layout revision 2 (``saone_vpu-r2``) adds the directed rounding modes as an
all-layer ECO on the routed database of release 1.1.1. This record covers
the product's netlist, the logic patch and its proofs, and the two ECO
tries. The whole sign-off run is in ``runs/r32.rst``.

Product netlist
---------------

``make r2-src synth-r2`` applies ``eco/rtl.patch`` to a copy of the 1.1 RTL
and synthesizes it with the release's settings. ``make check-registers-r2``
pairs every register of the 1.1 netlist with the new one by name, output,
polarity and clock::

  10447 released registers (10282 kept): 0 missing, 0 changed; 18 new (18 kept)

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
   * - 1.1 RTL (``build/resynth``)
     - 47,809
     - 10,282
   * - revision 2 (``build/r2/synth``)
     - 48,116
     - 10,300

The 18 registers lie in the plan's range of 15 to 30, and the 307 cells in
its range of 150 to 500. The cell count says little about the change,
because synthesis moves cells in units that the patch does not touch (the
divider -11, the sequencer +3), and a one-line test change of the
configuration unit alone moved the multiplier by 57 cells.

Points that differ
------------------

``scripts/eco_patch.py`` reads the released final netlist
(``build/flow/8_patch.v``) and the product's netlist flat, cuts both at the
registers, which it pairs by name (the HALT spare flop of release 1.1 by
``patch_registers.txt``), and compares every register input, clock-gate
enable, SRAM input and output. ABC proves each pair in one run (``fraig``,
then SAT on each output with its counterexample)::

  compare: 9645 of 11531 common points proved equal, 1886 differ, 0 undecided; 18 points are new registers

.. list-table::
   :header-rows: 1

   * - Registers whose input differs
     - Points
   * - multiplier ``operand`` (the rounded word written into an operand buffer)
     - 1,152
   * - multiplier ``wr_word``, ``r_exp``, round state
     - 94
   * - load-store store path (``wr_data``, ``previous_chunk``, ``skid_data``, ``mem_req_wdata``, ``low_half``)
     - 379
   * - load-store load and format fields (``load_biased``, ``exponent_chunk``, ``fss``, ``ess``, others)
     - 55
   * - adder increments, write and skid items, job fields
     - 202
   * - configuration (ID bits 8 and 9, RMODE read-back)
     - 3
   * - new registers
     - 18

Logic patch
-----------

The patch copies the product's logic behind each differing point down to
nets of the released netlist that carry the same function, then removes the
released cells that are left without a load. Which nets carry the same
function is found by simulation on 4,096 random vectors and the
counterexamples of the proofs; the patched netlist is then proved equal to
the product's at every point, and each failed proof adds its
counterexamples and the patch is made again (``make eco-patch-r2``, 10 min):

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added
     - Cells removed
     - Points that differ after it
   * - 1
     - 5,167
     - 5,298
     - 453
   * - 2
     - 5,443
     - 5,367
     - 152
   * - 3
     - 5,476
     - 5,381
     - 0

``eco/r2_logic.patch`` (generated) adds 5,476 cells, 18 of them the new
registers, removes 5,381 and moves 1,886 register inputs. That is ten times
the plan's 150 to 500 cells. The copies replace the logic from the new
registers up to each differing register: the carry networks behind the
rounding increments, and the multiplexer in front of each of the 1,152
operand registers. The plan expected the change to enter at one net per
increment, so that only that net would be driven anew. The generator can
try that (``--rectify``): it looks for a released net that one function of
the new netlist mends, judged by simulation of the cells behind it. Two
forms of it drove several hundred released nets, but at the first proof
1,432 and 1,283 points still differed, because with random register states
the simulation accepts functions that agree only on the vectors it saw.
Neither converged in the time of this run, so the patch is made without
it, and the option stays off. This is listed open in the README.

Among the removed cells are 347 hold, repair and port buffers of the
changed register inputs and two spares that release 1.1 used
(``spare_0_5_9``, ``spare_0_5_12``). ``make frozen-r2`` writes every removed
cell into the ``[frozen]`` table's ``except``
(``signoff/saone_vpu_r2.frozen.toml``, generated).

Proof before placement
----------------------

``make equiv-patch-r2`` applies the patch to the released netlist and runs
the project's equivalence check against the product's netlist, in
functional mode with ``scan_en`` held at 0::

  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...

ECO stages
----------

``make eco-r2`` (``flow/r2_eco.tcl``, 8 threads) starts from
``build/flow/8_patch.odb``, the released database rebuilt from the released
sources (``8_patch.def`` sha256 ``0e9624e6...`` as in r15). It removes the
fill, applies the patch, places each new cell at the mean of the placed
cells on its nets and legalizes with every start cell firm, puts each new
register into a scan chain and onto a clock leaf, repairs with every start
cell kept from repair, and routes again only the nets whose pins changed.

Try 1 placed each new cell by all its nets. Nets of many pins (selects,
resets) pulled cells to the middle of their unit: legalization moved 3,168
cells over 12 rows, one by 58.4 um. The incremental global route of 10,823
nets left an overflow of 73,112 tracks, and detailed routing stopped at
96,670 violations without a round. Repair also moved 599 start cells by one
site, since it legalizes what it inserts and moves cells along late paths.

Try 2 leaves nets of more than 12 pins out of the mean, keeps the start
cells firm from the patch to routing, and repairs with the options of
``tools/eco_repair.tcl`` (no cell moves, no placement again, no change of
the clock tree, no rebuilt logic):

.. list-table::
   :header-rows: 1

   * - Figure
     - Try 1
     - Try 2
   * - new cells moved over 12 rows by legalization
     - 3,168 (up to 58.4 um)
     - 646 (up to 30.8 um)
   * - overflow after incremental global route
     - 73,112
     - 3,677 (no gcell edge short of free tracks)
   * - detailed route violations
     - 96,670, stopped
     - 749, then 0 after 8 rounds
   * - start cells moved / resized
     - 599 / 0
     - 0 / 0
   * - nets routed again
     - 10,823
     - 10,727

Try 2's timing in the flow's own extraction, at SS (setup) and FF (hold)::

  placed         func  setup at SS -1561.6 ps, hold at FF   -0.5 ps
  repaired       func  setup at SS    31.3 ps, hold at FF    8.2 ps
  routed         shift setup at SS   561.1 ps, hold at FF    7.1 ps
  routed         func  setup at SS    19.3 ps, hold at FF    7.1 ps
  func setup at SS through a rerouted net: 19.3 ps, u_multiplier/r_k[3]$_DFFE_PP_/QN to u_multiplier/r_carry$_DFFE_PP_/D

The placed figure is before repair. Each new register joined a chain after
the nearest flop of its clock with a successor in its chain, 0.3 to 3.3 um
away, and a leaf of the net that its RTL names, whose driver was 1.1 to
37.7 um away (``build/r2/reports/eco.txt``). The 564 free spares stay where
they were and free. ``doc/layout_r2.png`` marks the new cells in yellow.

The first sign-off run of try 2 failed ``parasitics``: 42 nets held pins
of new registers whose names the stage had written without the escaped
brackets that the database keeps for the released registers, so the
timer's names and the extraction's did not meet. The stage now escapes
them, and the layout was made again with the same figures.
