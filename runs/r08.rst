r08: multiplier width 16 and a new freeze
=========================================

The block was signed off at B = 32 with 60,374 placed cells against the
planned 48,000 (r06, r07). The requirements accept any B width from 16 to 48
bits, with 256 to 88 cycles for a 512-bit multiply, and the goal on the
multiply figure now allows 256 cycles. We set ``MUL_B_WIDTH`` to 16, the
width whose netlist comes nearest the planned size, at commit ``0ac7784``.

The testbench now holds ``FIGURE mul512_cycles`` to exactly 8 x ceil(512/B)
at the width that is set. With the bound left at 128 it failed as it
should::

  BENCH FAIL  8275000 record 102: 512-bit multiplies are 256.0 cycles apart, not 128 at a B width of 16

At B = 16 the mixed run, with a multiply after every sixteen additions, read
12.4 cycles between additions. A multiply now takes 256 cycles, longer than
the sixteen additions between two of them, so the second multiply waited at
issue and held the additions behind it, as the interface specification's
ordering rule says. The run now puts 32 additions between multiplies, so
the multiplier is busy for 256 of every 288 cycles without holding any
command back, and each run of far additions (64 to 1,000,000 bits apart)
now has a multiply running beside it. The division cycle table was
measured again at the new width from the divide run's MULCNT reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - B = 32 (r07)
     - B = 16
   * - 512-bit multiply (cycles)
     - 128
     - 256
   * - like-signed 512-bit additions (cycles)
     - 9.0
     - 9.0, also beside a multiply at every exponent difference
   * - mixed additions (cycles)
     - a multiply every 16
     - 9.7, a multiply every 32
   * - 8-chunk division at p = 512 (cycles)
     - 1,460
     - 2,433
   * - synthesized cells
     - 50,503
     - 47,863
   * - flops
     - 10,389
     - 10,281
   * - scan-swapped standard-cell area (um2)
     - 8,008
     - 7,636
   * - core (um)
     - 160.812 x 107.190
     - 157.950 x 105.300
   * - starting utilization
     - 56.25%
     - 56.03%
   * - placed WNS at SS (ps)
     - -6.2
     - +48.8

The floorplan had stopped at B = 16 because the multiplier band shrank and
moved the adder band's west edge past the register-file columns (r06). The
bands are now cut from both edges: the control and multiplier bands from the
west, the load-store band from the east, and the adder band, which holds the
register-file columns, takes the rest. The floorplan's own check that every
macro lies in its unit's band stays. The new bands are::

  band        x0 (um)  x1 (um)  cell density at start (block mean 0.581)
  control        1.62    20.84   0.608  (7785 cells)
  multiplier    20.84    75.76   0.547  (20262 cells)
  adder         75.76   131.60   0.609  (13052 cells)
  loadstore    131.60   159.57   0.608  (6758 cells)
  starting utilization 0.5603 (cells, taps and macros over the core)

B = 16 still leaves the block well above 48,000 placed cells. The design has
10,281 flops against the 7,000 of the first estimate, most of them in the
multiplier's operand and product buffers and the adder's double-buffered
chunk and result buffers, and the throughput targets need them. On the
signed-off layout placement adds 5,212 cells (576 of them spares) and the
trees and repairs 3,058 more (r11), so the plan now puts the block at about
56,000 placed cells.
