r02: placement after the multiplier rework
==========================================

With the multiplier's round stage registered and its tails resolved on
capture, synthesis gave 50,406 cells, 10,385 registers and 8,787 um2
including macros. The outline derived at 56.08% is a 160.8 x 107.2 um core.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - multiplier cells
     - 26,875
     - 21,973
   * - placed cells
     - not recorded
     - 55,060
   * - WNS
     - -38.0 ps
     - +67.5 ps
   * - TNS
     - -535.8 ps
     - 0
   * - SLVT share
     - not recorded
     - 4.4%

The worst congestion estimate is 107% near copy A's pins, with no area
above 100%. Scan chains are unbalanced (132, 2,059, 707, 1,494, 1,387,
1,652, 1,680 and 1,274 flops), because the chain pins are placed from a
predicted spread of the flops. The band densities are unchanged from r01.
