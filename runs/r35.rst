r35: release 1.8, the mended adder in every product
====================================================

Release 1.7 left the released block and layout revision 2 on release 1.1's
adder, whose dry round pass gives 22 cycles between like-signed 512-bit
sums at exponent 524287 against the required 10. The released block's
layout was a metal-only change of 1.0, which spares could not carry, and
revision 2's ECO of the mended adder missed setup at SS by 334 ps after
placement, every failing endpoint a run register behind the released
leading-zero count (``runs/r34.rst``).

Adder
-----

The run counts of a stored column no longer wait on the same column's
leading-zero count. With the column the store stage now registers whether
the column (as the round pass reads it) is all ones, the ones from its top,
and, for a column with a leading one, the first gap below that one and
whether there is one. The bits below the leading one come from a log-depth
smear of the column instead of a shift by its leading-zero count. The run
stage sums the counts in the next cycle, and the fin stage forms the run
from the leading one from the registered counts and the run below the
leading column, which the run stage gives when that column is stored. The
result is the same in every cycle, so completion times do not change::

  design                      adder cells   adder flops (synthesis)
  release 1.7 (r34)           11,793        3,227 registers
  release 1.8                 11,624        3,176 flops kept

Every run of the released block's bench (12, with ``edge_rate``), the
derivative's and revision 2's passes in both simulators, the edge streams
at 8.4 to 9.0 cycles. On release 1.1's adder ``edge_rate`` fails::

  FAIL bench-sim test=edge_rate (exit 0): BENCH FAIL 1538750 record 248: figure 5 is 22.0 cycles, above 10.0

Released block
--------------

The released block is laid out anew from the 1.1 sources
(``flow/settings/block.tcl``, ``doc/plan.rst``, Released block: second
layout), with a ``[frozen]`` table that keeps ports, pins, pin order and
outline against release 1.1.1's final DEF. Release 1.1.1's layout moved to
``build/1.1.1`` (``make gds-1.1.1``); ``make check-base-1.1.1`` passed and
its ``8_patch.def`` has the released sha256 (``0e9624e6...``).

The first layout set the scan pins where the chains ran, and its whole run
was stopped once ``frozen`` failed::

  FAIL  frozen       2 of 4 items passed
          fail pins: 14 changes: scan_in[1] (was M5 9.888 0.0 9.912 0.24, is M5 9.696 0.0 9.72 0.24), ...
          fail pin_order: 6 changes: ...

The settings then took the released scan pin offsets, as the speed grade's
and the power product's do. That layout passed the whole sign-off run, but
``make check-floorplan`` failed::

  FAIL chain 6 (x 92.83 to 124.09) overlaps chain 7 (x 116.96 to 158.11)

The chains are cut along x after global placement, and legalization then
carried one flop of chain 7 (``u_lsu/wr_data[86]``, in the channel between
the register-file SRAM banks) 7.1 um west, past the 5 um that the check
allows. A product can now cut its chains on legalized places
(``scan_cut_legal``, ``flow/scan_stitch.tcl``), which the released block
sets; the others keep the setting off and their layouts byte for byte. The
third layout passed everything (table below).

Layout revision 2
-----------------

``eco/rtl.patch`` now applies to ``rtl/vpu_adder.sv`` itself (the copy of
``base/1.1``'s adder is gone from ``make r2-src``). With the run counts
registered, the first ECO of the mended patch (4,417 cells added, 57
registers, 3,453 removed, proved equal at 11,546 points) read at
placement::

  repaired       func  setup at SS   -20.8 ps, hold at FF   10.0 ps
  global route   func  setup at SS   -54.4 ps, hold at FF    3.4 ps

46 of the 50 failing endpoints after global route were ``increment_word_up``
bits, behind 16 released cells of the rounding decision::

  u_adder/decide_step[1] -> 16 released cells (round_up) -> 30 patch cells and
    repair buffers (the saturation select, fanout 64, and the increment) -> u_adder/increment_word_up[57]   -54.4 ps

In the mended adder a sum at -524289 that rounds away from zero without a
carry becomes the smallest normal at its lowest chunk, so the resolved
category chose the decided word in front of the 64-bit increment. The
patch now selects the saturation patterns by the category that the job
register holds, and gives that edge result its pattern in the increment
stage, from the category that the decide stage writes back. The second
patch (4,198 cells added, 57 registers, 3,155 removed, 1,666 connections
moved; ``make equiv-patch-r2`` EQUIVALENT)::

  repaired       func  setup at SS    44.0 ps, hold at FF    3.9 ps
  global route   func  setup at SS   -13.0 ps, hold at FF    5.5 ps
  routed         func  setup at SS    47.0 ps, hold at SS   26.1, TT   15.1, FF    7.5 ps

After global route four endpoints failed (a run count at -13.0 ps, two
memory-port data bits at -10.9 and -2.1 ps, a gap count at -2.6 ps), with
57 tracks of overflow on 50 gcell edges. Detailed routing on sign-off's
extraction met every target without a round of repair (8,690 nets whose
pins changed). The whole sign-off run then failed on the clock slew::

  FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 87.621 ps (at most 60), u_adder/lead_below[9]$_DFFE_PP_/CLK; 43 of 10374 pins over

All 43 pins were on one leaf (``clknet_leaf_24_u_adder__03174_``, a
BUFx6f) to which the ECO had attached 21 new registers, up to 69 um from
its driver. The place stage now copies a tree buffer onto its own input net
beside each new register more than 20 um from its nearest leaf driver, lets
the new registers take their nearest leaf again, and moves each copy to the
mean of its registers (six copies for 41 registers). ``make
check-new-registers-r2`` takes such a copy as a leaf of the same root, and
its fault run still fails on its three faulty netlists. A first form made
one copy for each leaf at the mean of its far registers, which left some 30
um from their copy and off their nearest leaf, so ``check-new-registers-r2``
failed; a second did not attach the register to its copy and looped until
it was stopped. The third layout::

  repaired       func  setup at SS    31.0 ps, hold at FF    4.0 ps
  global route   func  setup at SS   -17.8 ps, hold at FF   -5.3 ps
  round 1    func  setup at SS    47.4 ps, hold at SS   21.7, TT   10.5, FF    0.7 ps
  routed     func  setup at SS    47.4 ps, hold at SS   27.9, TT   16.9, FF    8.8 ps

One round of repair on new cells (449 nets routed again) met every target:
9,073 nets whose pins changed, no start cell moved or resized, 3,155
removed and named in ``[frozen] except``, no clock pin over 60 ps at TT on
the route stage's extraction.

Sign-off takes twelve bench runs, and revision 2 had the eleven locked runs
and ``rounding``. Its ``rounding`` run now opens with the body of the
configuration run (13,423 records), and the bench runs ``edge_modes`` in
place of a separate ``config`` run; ``make r2-compare`` still compares the
regenerated ``config`` run with the locked one.

Power product
-------------

The first layout from the new sources missed its leakage goal::

  FAIL  goals        5 of 6 items passed
          fail leakage_power_mw: 0.97676 (at most 0.973)

By flavor: SLVT 462 cells 0.065 mW, LVT 2,401 0.046 mW, RVT 52,418
0.093 mW. After threshold recovery 221 SLVT and 82 LVT logic cells stayed
on paths of 40 to 45 ps; with the margin at 30 ps only 25 more went to RVT
and leakage read 0.97538 mW. The tree stage sizes 47 clock gates to
ICGx8DC, which it took in SLVT: 0.64 uW each at SS against 0.10 uW in LVT,
27 uW in all. The product now keeps ``ICG*_SL`` from use (the margin back
at 40 ps), its 45 ICGx8DC gates are LVT, and leakage reads 0.951 mW (SLVT
331 cells 0.034 mW).

Speed grade
-----------

The speed grade's netlist now starts at 56.54% on the released outline, so
``make check-floorplan-900`` failed on the released block's 56% +- 0.5
point::

  FAIL starting utilization 0.5654 is not 0.56

Like the power product it is now held to the released outline's rows,
sites and die area. The settings file changed, so the stages ran again and
gave the layout byte for byte (``7_final.def`` ``dc2bd338...``); its whole
sign-off run was made again with the check.

Sign-off
--------

Whole runs (``signoff run CONFIG --record``, then the product's own checks,
which all passed) and ``signoff run CONFIG --release``, each into a folder
of its own, one at a time. The speed grade's whole run and own checks were
made again after its floorplan check took the released outline; its
``--release`` run was made before that on the same layout, byte for byte
(``7_final.def`` ``dc2bd338...``, ``7_final.v`` ``2fa83aa7...``), and again
after it, both PASS with 29 passed.

.. list-table::
   :header-rows: 1

   * - Product
     - Whole run
     - ``--release``
     - Setup SS (ps)
     - Hold FF (ps)
     - Power (mW)
   * - ``saone_vpu``
     - PASS, 29 passed
     - PASS, 30 passed
     - +83.6
     - +11.2
     - 20.87
   * - ``saone_vpu-dense``
     - PASS, 28 passed
     - PASS, 29 passed
     - +80.2
     - +10.2
     - 20.36
   * - ``saone_vpu-900``
     - PASS, 28 passed
     - PASS, 29 passed
     - +80.3 (1.111 ns)
     - +11.3
     - 21.81
   * - ``saone_vpu-lp``
     - PASS, 28 passed
     - PASS, 29 passed
     - +35.1
     - +6.0
     - 14.84 (leakage 0.951)
   * - ``saone_vpu-r2``
     - PASS, 29 passed
     - PASS, 30 passed
     - +47.5
     - +8.8
     - 20.38

Revision 2's own checks ran again after its whole run, since their first
attempt started before the run had written its parasitics (``FAIL ss: no
parasitics``); the second passed every check: ``clk`` 271.9 ps latest and
43.1 ps skew at SS over 10,254 sinks (29.2 ps at FF), models within 0.7 ps
of flat timing, hand-off SDC within 0.001 ps, all 767 pins equal to the
released abstract, eight chains shift, no control output unknown after
reset. Every product's hand-off was written again (``make handoff``,
``handoff-dense``, ``-900``, ``-lp``, ``-r2``).

CI (``.ci/run`` in a clean clone with an empty HOME, commit ``5fa5efb``)
passed in 1,017 s; later commits change revision 2's ECO place stage and its
register check, which CI does not run, and documents.

Unchecked: flat timing of a chip top; the SRAMs' figures rest on their
typical-only models.
