r12: spare cells
================

A metal-only change needs gates already placed near where it is wanted. The
placement stage now puts one group of spares at each point of a 19.74 x
17.55 um grid (an eighth of the core's width and a sixth of its height)
after the second global placement, and leaves out the points on the SRAMs,
their halos and pin keep-outs::

  spare cells 576 in 36 groups, grid pitch 19.740 x 17.550 um (8 x 6 points), 12 points left out
    AOI21x1_ASAP7_75t_L         36
    AOI22x1_ASAP7_75t_L         36
    BUFx2_ASAP7_75t_L           72
    INVx2_ASAP7_75t_L           72
    NAND2x1_ASAP7_75t_L        108
    NOR2x1_ASAP7_75t_L         108
    OAI21x1_ASAP7_75t_L         36
    SDFHx1_ASAP7_75t_R          36
    TIELOx1_ASAP7_75t_L         72

Each group is 2.16 x 0.81 um. Every input but the scan pins goes to a
tie-low cell, at most 16 inputs on one. Gates, ties and tie nets are
dont_touch, so repair leaves them alone (it reports the 72 constant outputs
as RSZ-9918). The flops take ``clk`` and ``scan_en`` and stay free, because
the tree builder has to move their clock pins to its leaves.

The spare flops join the scan chains. A scan flop on no chain fails the
scan trace, and a plain flop fails the floorplan check, which wants every
flop swapped to scan. On a chain each spare flop has a short QN to SI path,
and in a first run hold repair swapped 3 of 36 LVT spare flops to RVT, so
the spare flop is now the RVT one, which repair cannot slow further. Chains
1 to 7 now hold 1,455 flops each.

The count by master in the final database equals the placement report
(checked with a script on ``7_final.odb``, which also failed as it should on
the run where 3 flops had been swapped). Equivalence, the scan shift and
reset-X netlist tests, and sign-off's structure, electrical, slack, clocks,
LVS and DRC checks passed with the spares.

.. list-table::
   :header-rows: 1

   * - Figure (B = 16, final stage)
     - no spares
     - spares
   * - logic cells
     - 55,681
     - 56,127
   * - func setup / hold (ps)
     - +35.4 / +7.6
     - +38.1 / +7.3
   * - hold buffers
     - 2,735
     - 2,587
   * - ``clk`` sinks
     - 10,161
     - 10,197
   * - ``clk`` skew at SS / FF (ps)
     - 35.3 / 26.0
     - 36.1 / 26.8

A spare flop on the ungated clock is now the earliest sink at SS
(``spare_0_4_15/CLK``, 225.0 ps).
