r03: first clock tree and route
===============================

The back end ran on the placement of r01's netlist: clock tree, repair at
SS and FF, global and detailed routing, the ECO stage, GDS and views.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``clk`` insertion, all 10,365 sinks
     - 295.6 ps
     - 169.9 ps
   * - ``clk`` skew, all sinks
     - 70.1 ps
     - 45.8 ps
   * - ``cfg_clk`` insertion and skew
     - 97.6 and 3.9 ps
     - 54.8 and 2.2 ps
   * - setup WNS, func
     - +36.2 ps
     -
   * - hold WNS, func and shift
     -
     - +26.6 and +10.8 ps

The SRAM clock pins were the latest sinks. A later change of the SRAM clock
feed brought the SS skew to 51.6 ps.

The router left 682 markers after four rounds, and the count no longer
fell::

  360 Metal Spacing on M4, 152 Short on M4, 98 Lef58EolKeepOut on M4,
  30 Lef58EolKeepOut on M5, 16 Short on M5, 9 Cut Spacing on V5

Nearly all lie at the pin edge of register-file copy B. Copy B's pins face
a channel of 10 um, of which 4 um are a placement keep-out, with copy A's
back behind it. The register-file region was only that channel and a strip
east of copy B, so the interface flops of both copies were packed into it,
and copy A's flops sat behind copy A rather than in front of its pins. A cut
of the global-route capacity over the channel changed nothing (694
markers). The next floorplan must give the register file's logic room in
front of both pin edges.
