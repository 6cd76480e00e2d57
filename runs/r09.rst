r09: hold margins from measured correlation
===========================================

r07 raised the route stage's hold margin from 10 to 20 ps on the reason
that flat timing of the chip reads hold a few ps worse, which no run had
measured. At B = 16 the clock-tree stage also repaired hold to 15 ps on
placement estimates, and the two repairs added 4,255 hold buffers, 7.4% of
the cells.

We measured what the route stage's margin has to cover. The route stage now
writes each endpoint's FF hold slack after its repair, from the global-route
estimate, and ``make hold-correlation`` times the same endpoints on the
final database with the flow's extraction and with sign-off's. Over the
7,929 endpoints under 30 ps at the route stage::

  final - route: worst -12.94 ps (u_config/req_wdata[25]$_DFF_P_/D, 26.95 to 14.01), 0.1% -8.05, median +0.03
  signoff - route: worst -13.60 ps (u_config/req_wdata[25]$_DFF_P_/D, 26.95 to 13.34), 0.1% -7.12, median -0.40
  signoff - final: worst -3.22 ps, median -0.39

The largest moves are on the configuration inputs into their ``cfg_clk``
registers and on scan inputs in the adder. The Liberty models agree with
flat timing in hold within 0.3 ps at FF (``make check-views``, 1,408 port
checks). So the route stage's margin only has to cover 13.6 + 0.3 ps, and
it is now 14 ps. The clock-tree stage's margin went to 0, because the route
stage repairs to its own margin on global routes and the first repair's
padding only added buffers that the second would have placed anyway. The
ECO stage still repairs any corner that misses after extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - margins 15 and 20 ps
     - margins 0 and 14 ps
   * - hold buffers, clock-tree stage
     - 2,454
     - 984
   * - hold buffers, route stage
     - 1,801
     - 1,661
   * - cells after routing
     - 57,342
     - 55,732
   * - hold WNS at FF, sign-off
     - +12.5 ps (``u_config/req_addr[13]``)
     - +8.4 ps
   * - setup WNS at SS, sign-off
     - +123.0 ps
     - +113.4 ps
   * - signoff - route, worst endpoint
     - -13.60 ps
     - -13.37 ps

Both columns are the B = 16 layout on the clock tree of r08, each with
``signoff run --only parasitics,slack``. The margins save 1,610 cells. The
0.1% tail moves by 7 to 10 ps, so only a few dozen endpoints come near
the full 13.6 ps, and the route stage's repair is what keeps the margin.
On the signed-off layout (r13), with the clock tree of r10 and the spares,
``make hold-correlation`` read::

  signoff - route: worst -12.77 ps (u_config/req_wdata[22]$_DFF_P_/D, 21.78 to 9.01), 0.1% -7.63, median -0.33; worst slack 8.85 ps

Chip-level flat timing was not run, since there is no top here, and the
integration notes give the block's hold slack at FF for the chip to judge.
