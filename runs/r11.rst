r11: where the cells come from after synthesis
==============================================

At B = 32 the 50,503 synthesized cells became 60,374 placed ones, 20% more
(r07). ``make cell-growth`` now lists the cells of each stage's database,
leaves out taps, fillers and the SRAMs, and counts what each stage added and
removed by the name and master that the tools give new cells.

The B = 16 layout of the sign-off run (commit ``6bb8215``)::

  stage        cells         spares          ports           ties          clock           hold         repair          remap        netlist
  floorplan    47857      +0/+0          +0/+0         +10/+0          +0/+0          +0/+0          +0/+0          +0/+0      +47847/+0
  place        53069    +576/+0        +706/+0        +386/-8          +0/+0          +0/+0       +3677/+0          +0/+0          +0/-125
  cts          54387      +0/+0          +0/+0          +0/+0        +578/+0        +846/+0        +705/-757       +92/+0          +0/-146
  route        56127      +0/+0          +0/+0          +0/+0          +0/+0       +1740/+0          +0/+0          +0/+0          +0/+0

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
     - Needed by
   * - spare groups
     - +576
     - metal-only changes (r12)
   * - port buffers
     - +706
     - sign-off's rule that every digital port has a buffer
   * - tie cells, one for each constant SRAM input
     - +378
     - the SRAMs' constant pins, which repair splits so no tie holds many
   * - timing-driven placement and design repair
     - +3,677
     - setup, see below
   * - clock trees and SRAM feeds
     - +578
     - the trees
   * - hold buffers
     - +2,586
     - hold at FF, mostly on scan paths
   * - setup repair at the clock-tree stage (buffers +705 and -757,
       restructured logic +92)
     - +40
     - setup
   * - synthesized cells removed by repair and restructuring
     - -271
     - setup

Two settings, not the design, added cells:

- Hold margins. The clock-tree stage padded hold to 15 ps on placement
  estimates and the route stage to 20 ps on global routes, though sign-off
  reads at most 13.6 ps below the route stage (r09). Margins of 0 and
  14 ps took 1,610 hold buffers out (57,342 to 55,732 cells without
  spares).
- Timing-driven placement keeps the buffers of its own repair. We ran the
  second placement pass with that repair kept virtual
  (``-keep_resize_below_overflow 0``): placement then had 50,379 cells
  instead of 52,488, but the clock-tree stage's repair put 1,677 buffers
  back, and the finished block had 55,099 cells instead of 55,732 with
  setup at +40.6 ps instead of +102.0 ps in the flow's final report. The
  633 cells buy about 60 ps of setup, so the setting stays.

The first B = 16 layout had 57,342 cells without spares. With the hold
margins of r09, the SRAM feeds of r10 and 576 spares the block now has
56,127. Without spares it would have 55,681, 16.3% above the synthesized
netlist.
