r06: multiplier width against cell count
========================================

The plan sizes the block at about 48,000 placed cells, and lets the
multiplier's B width move between 16 and 48 bits to get there. We ran
synthesis and the first placement at four other widths on the frozen outline
and floorplan, from the RTL of commit 0d179ae with only ``MUL_B_WIDTH``
changed. ``scripts/width_sweep.sh`` makes them again: it edits that
parameter in a copy of ``vpu_pkg.sv`` and calls ``make place`` in a folder of
its own for each width.

.. list-table::
   :header-rows: 1

   * - B (bits)
     - 512-bit multiply (cycles)
     - multiplier cells
     - synthesized cells
     - placed cells
     - starting utilization
     - placed WNS at SS (ps)
   * - 16
     - 256
     - not reached
     - 47,863
     - not reached
     - not reached
     - not reached
   * - 24
     - 176
     - 21,603
     - 49,881
     - 54,732
     - 0.559
     - +51.7
   * - 32
     - 128
     - 21,957
     - 50,509
     - 55,403
     - 0.563
     - -6.2
   * - 40
     - 104
     - 24,598
     - 53,152
     - 58,031
     - 0.586
     - +69.3
   * - 48
     - 88
     - 26,332
     - 54,811
     - 60,166
     - 0.596
     - +53.5

Placed cells count every cell after the first placement except taps and the
SRAMs. The clock trees and repairs later add about 3,200 at B = 32.

At B = 16 the floorplan stopped on its own check, because the smaller
multiplier band moved the adder band's west edge past the register-file
columns::

  floorplan: u_regfile/g_copy\[1\].g_bank\[0\].u_sram.u_macro lies outside the adder band (77.81 to 133.60 um)

Only B = 16 comes near 48,000 cells, but it doubles the multiply to 256
cycles, against the goal of at most 128. B = 24 saves only 628 cells (354 in the
multiplier, which has more flops at 24 than at 32) and still misses the
goal. B = 32 is therefore the narrowest width that meets
the goal, and the block stays about 15% over the planned cell count. The
-6.2 ps at B = 32 is a divider path after the first placement; the clock-tree
stage's repair closes it (r05).

Decision
--------

The goal on the multiply figure was later set to at most 256 cycles, which
every accepted width meets. B = 16 then comes nearest the planned size, and
the block moved to it, with a new RTL freeze and outline (r08). The
multiply takes 256 cycles there, exactly 8 x ceil(512/16).
