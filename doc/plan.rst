Saone-VPU implementation plan
=============================

Saone-VPU is the variable-precision floating-point coprocessor of one core
of a 16-core RISC-V scientific processor. It is hardened as one ASAP7 macro,
``saone_vpu``, that runs at 800 MHz, and the chip places one instance beside
each core. The core issues custom instructions on the command port of the
west edge and receives results on the response port beside it. Operands
move to and from the L2 slice over a 128-bit memory port on the east edge.
The configuration port and the scan chains run from the south edge to the
north edge, so the instances of one column connect by abutment.

The behaviour at the ports is specified in the interface specification
(``doc/interface.rst``). This note covers how it is built: units, memories,
clocks, floorplan, power and budgets. It descends from the variable-precision
coprocessor of "Variable Precision Capabilities in RISC-V Processors"
(Trevisan Jost et al.), section II, which keeps a 32-entry register file of
up to eight 64-bit chunks and a load-store unit that realigns a
self-describing memory format.

We harden one level. At about 56,000 placed cells and six SRAMs a flat block
fits the flow and sign-off, and a partition would only add a flat timing step
and a split of the IR-drop budget.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - command sequencer
     - ``vpu_sequencer``
     - command skid buffer, decode, in-order issue, scoreboard, metadata
       flops, response arbitration
   * - register file
     - ``vpu_regfile``
     - 32 registers, chunks in two copies of two 128 x 64 SRAMs
   * - multiplier
     - ``vpu_multiplier``
     - 64 x B chunk-serial multiply with a running column accumulator,
       product round stage
   * - divider
     - ``vpu_divider``
     - Newton-Raphson reciprocal on the multiplier, seeded from a table,
       with a remainder correction
   * - aligning adder
     - ``vpu_adder``
     - exponent compare, alignment, chunk-serial add, normalize and round
   * - load-store unit
     - ``vpu_lsu``
     - memory port, two 64 x 64 staging SRAMs, unpack and pack of the
       memory format
   * - configuration
     - ``vpu_config``
     - chained port on ``cfg_clk``, registers on ``clk``, handshake between
       them

SRAMs, clock gates and synchronizers sit behind the wrappers
``vpu_rf_sram``, ``vpu_stage_sram``, ``vpu_clock_gate`` and ``vpu_sync``.

Register file
~~~~~~~~~~~~~

Chunk c of register r is word {r, c[2:1]} of bank c[0]. Even chunks are in
bank 0 and odd chunks in bank 1, 128 words a bank. Copy A serves only
operand-A reads and copy B only operand-B reads, and every write goes to the
same bank of both copies. A copy can therefore deliver two consecutive
chunks a cycle, and the file takes two writes a cycle when they fall in
different banks. Reads are granted with the adder first, then the
multiplier, the load-store unit and the sequencer, and the read data is
registered at the macro pins, two cycles after the grant. The write path
forwards into the read register, so an SRAM never sees a read and a write of
one word in one cycle. The metadata (32 x 26 bits) stays in flops beside the
sequencer.

Sizing
~~~~~~

``MUL_B_WIDTH`` in ``vpu_pkg`` sets the multiplier's B slice and is the size
parameter of the design. The requirements accept 16 to 48 bits. We use 16,
the width whose netlist comes nearest the planned size (``runs/r06.rst``).
A 512 x 512-bit multiply then takes 8 x ceil(512/16) = 256 array cycles, and
back-to-back multiplies complete at that interval because the round stage
and the next operand copy overlap the running multiply. Back-to-back like-signed 512-bit additions complete every
10 cycles: eight chunk cycles in the sum pass, and a round pass that overlaps
the next sum pass through the double-buffered result buffer. A sum whose
exponent before rounding is 524287 or -524289 leaves or enters the range only
if its rounding carries out of the top chunk, which happens when it rounds up
and every kept bit is one. The sum pass counts the run of ones from the
result's leading bit, so the round pass settles such a result at its lowest
chunk, before it writes any chunk, and takes no more cycles than any other.
Each column's counts are registered as it is stored and summed in the next
cycle, and the run from the leading one is formed in the cycle after the
last column, because a count that waits on the leading-zero count of the
same column does not fit the clock.

Divider
~~~~~~~

The divider runs on the multiplier's datapath and buffers, with internal
values of up to nine chunks. The seed for b in [1 + i/256, 1 + (i+1)/256)
is y0 = floor(2^24/(257 + i)) x 2^-16, so 0 < 1/b - y0 <= 2^-8. Each
Newton-Raphson step with n-chunk values computes m = trunc(2 - by) at a unit
of 2^(1-64n) and y' = trunc(ym) at 2^(-64n). Its error is
e' = b e^2 + y d1 + d2, so 0 < e' < 2 e^2 + 3 x 2^(-64n), and y stays below
1/b. The steps stop once e < 2^-(p+3).

With the grid g = 2^-(p+2), the truncated quotient q0 = trunc_g(ay) then
satisfies q0 < Q < q0 + 2g. The sign of the remainder a - (q0 + g)b tells
whether Q lies above, at or below q1 = q0 + g, and since Q is never q0 the
sticky bit is known. q1 is then multiplied by c = 1, 1 + 2^(1-64 nc) or
1 - 2^(-64 nc) for a zero, positive or negative remainder
(nc = ceil((p+5)/64)) and rounded by the multiplier's normal path. That
product lies in the same open interval between multiples of g as Q (or
equals Q), and every rounding and binade boundary is a multiple of g, so one
correction gives the exactly rounded quotient and its flags.

.. list-table:: Newton-Raphson steps K by precision
   :header-rows: 1

   * - p
     - 1 to 4
     - 5 to 11
     - 12 to 25
     - 26 to 53
     - 54 to 109
     - 110 to 221
     - 222 to 445
     - 446 to 512
   * - K
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7

The cycle counts of a division at each precision are in the interface
specification.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Sinks
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - every unit, all six SRAMs
   * - ``cfg_clk``
     - 10 ns
     - 10 ns
     - chain registers, the chain side of the handshake

The two clocks are asynchronous. Every crossing goes through ``vpu_sync``
and is bounded in the constraints by a maximum delay of one ``clk`` period
with clock latency ignored, and a false path for hold. We use no clock
groups, so sign-off still sees every crossing.

Each clock domain has its own active-low reset, taken through a two-flop
synchronizer on the ungated clock. Every flop resets synchronously, since no
ASAP7 scan flop has an asynchronous reset. Every clock-gate enable includes
the domain's synchronized reset, so a unit whose gate is closed still sees
the reset.

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. Eight
chains run from ``scan_in[i]`` on the south edge to ``scan_out[i]`` on the
north edge. Chain 0 holds the ``cfg_clk`` flops and chains 1 to 7 the
``clk`` flops, so no chain crosses a domain and no lockup latch is needed.
Flops are swapped to ``SDFH`` cells after the floorplan and stitched by
location after global placement, each chain in its own vertical slice. The
slices are cut from the placed flops so that chains 1 to 7 hold the same
number of flops (1,449 or 1,450), and each chain's pin pair moves to its slice. No
chain ends on a synchronizer's first stage. Every unit has at least one ICG,
enabled while the unit works and forced on by ``scan_en``.

Floorplan
---------

Area
~~~~

The first estimate was 48,000 cells, about 6,300 um2 of standard cells
(7,000 scan flops at 0.36 um2 and 41,000 other cells near 0.09 um2) and
1,592 um2 of macros (four 8.36 x 33.6 um and two 8.36 x 28.0 um). The
design has about 10,300 flops instead of 7,000, most of them in the
multiplier's operand and product buffers and the adder's double-buffered
chunk and result buffers, which the throughput targets need. At B = 16
synthesis gives 47,863 cells and 7,636 um2 of scan-swapped standard cells,
and placement, port buffers, spare cells, the clock trees and timing repair
bring the block to about 56,000 placed cells (``runs/r11.rst``). That is the
planned size now. Neither padding nor a cut in function would bring it to 48,000.

Starting utilization counts the scan-swapped standard cells, the taps and
the macros over the core area at the floorplan. The outline is fixed from
the netlist at RTL freeze.

The RTL was frozen again at ``0ac7784``, when the sizing review moved the
multiplier from B = 32 to B = 16. Its netlist gives a core of 157.950 x
105.300 um at 56.03% and 1.5:1, which is now fixed. The die adds 1.62 um on
each side and 1.08 um at top and bottom, 161.190 x 107.460 um. The earlier
freeze at ``0c44a20`` (B = 32, 50,351 cells) had a core of 160.812 x
107.190 um.

Regions
~~~~~~~

The block follows the data flow from west to east, and the bands are sized
from the table of cell area by unit of the frozen netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Standard cells after the scan swap (um2)
   * - multiplier and divider
     - 20,262
     - 3,748
     - 3,157
   * - adder
     - 11,217
     - 3,179
     - 1,983
   * - sequencer and configuration
     - 7,785
     - 1,716
     - 1,224
   * - load-store unit
     - 6,760
     - 1,246
     - 985
   * - register file
     - 1,839
     - 392
     - 287
   * - total
     - 47,863
     - 10,281
     - 7,636

.. list-table::
   :header-rows: 1

   * - x (um)
     - Region
   * - 0 to 21
     - command and response buffers, sequencer, metadata flops,
       configuration registers, and the chain logic with its pins at x 4
       to 20
   * - 21 to 76
     - multiplier with its operand and product buffers and round stage,
       over the full height
   * - 76 to 132
     - adder and divider, and the register file's columns: copy A at x 104
       and copy B at x 122, pins facing west
   * - 132 to 160
     - the two staging SRAMs at x 141 with pins facing west, load-store
       shifters, and the memory port registers at the east edge

The adder reads the register file every cycle, so it shares its band with
the register-file columns and fills their free rows. The bands are cut by
free row area (rows less taps, halos and pin keep-outs), so each starts at
the same density and the multiplier at 0.90 of it, because it is the
congestion hot spot. The bands west of the adder are cut from the west edge
and the load-store band from the east edge, and the adder takes the rest, so
the register-file columns stay in its band at any unit size. The floorplan
stops if a macro falls outside its unit's band. The bands' densities average
to the block mean, so the multiplier below the mean puts the others slightly
above it. At the floorplan the block mean is 0.581, the multiplier 0.547
and the other bands 0.608 to 0.609.

The regions hold only the first global placement. The second pass starts
from those places without regions and with timing repair, because fences
pushed the 706 port buffers and the repair buffers into the channels between
bands. After that pass every band is near 0.61, so the multiplier's lower
start does not last, and its congestion is judged at global route.

The SRAMs keep R0 or MY orientation, because their pins are on M4 along one
long edge. They sit on the core edge or with channels of at least 10 um, with
placement blockages in front of their pins. Buses that cross an SRAM run
over it on M5 to M7, except over the first 0.1 um of its pin edge. The
abstracts obstruct only M1 to M4, and a via dropped from an M5 track there
puts M4 against the SRAM's own supply bars, 0.048 um inside the edge, so
that strip carries an M5 routing obstruction until the final database.
Each column is also moved west, by whole sites, until its pins lie midway
between two M5 tracks, which places copy A at x 103.896, copy B at x 122.472
and the staging SRAMs at x 141.048.

Spare cells
~~~~~~~~~~~

A metal-only change needs gates already in place near where it is wanted,
so placement puts one group of spares at each point of a 19.74 x 17.55 um
grid (an eighth of the core's width and a sixth of its height), and leaves
out the points on the SRAMs, their halos and pin keep-outs. The 36 groups
hold 576 cells, about 1% of the block.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - In the block
   * - NAND2x1, NOR2x1
     - 3 each
     - 108 each
   * - INVx2, BUFx2
     - 2 each
     - 72 each
   * - AOI21x1, OAI21x1, AOI22x1
     - 1 each
     - 36 each
   * - SDFHx1 (RVT)
     - 1
     - 36
   * - TIELOx1
     - 2
     - 72

Every gate input is tied low, and gates, ties and their nets are
dont_touch. The flops are clocked by ``clk`` and sit on the scan chains like
every other flop. They are the RVT flop, so hold repair has no slower one
to swap them to, and the tree builder is free to move their clock pins.

Release 1.1 spends 12 of them (``runs/r15.rst``): the flop and ten gates of
the group beside the configuration registers, and one NOR2 of the next group
east. Release 1.1.1's layout is built as release 1.0's, from the 1.0 RTL kept
in ``base/1.0``, and then patched, so that its base layers stay those of 1.0.
The released block's second layout (below) has its own 576 spares, all
unused.

Pins
~~~~

Pins sit on M4 and M6 on the west and east edges and on M5 on the north and
south edges. Every north pin lies at the x offset and on the layer of its
south twin (``cfg_n_req`` over ``cfg_s_req``, ``scan_out[i]`` over
``scan_in[i]`` and so on), so stacked instances connect by abutment. Every
port is registered inside with at most a few gates between pin and flop.

Power
-----

The block's grid uses M1 and M2 followpins, a M5 and M6 mesh and M7 vertical
straps, which are the block's supply pins. M8 and M9 are the chip's. Each
SRAM gets M5 straps over its M4 supply pins. We assume the chip's M8 straps
cross the block every 10.8 um for each rail, so the IR-drop analysis feeds
the grid only where those straps cross our M7 straps. The limit is 2% of the
supply on each rail, 12.6 mV at 0.63 V, judged at SS with the workload's
activity and 1.5 mW for each SRAM.

Clock tree
----------

The ``clk`` tree starts at the middle of the west edge and uses LVT clock
buffers on M5 and M6 with double-width, double-spacing trunks. Clock gates
are placed at their unit's centroid, and the tree builder gets a skew bound.
The SRAM clock pins are connected to the register tree after it is built,
which keeps the tree builder from balancing them on a separate macro tree.
An SRAM clock pin loads as much as fifty flop clock pins, so each gets a
buffer of its own, fed from the net of its branch and sized so that it
arrives nearest the mean of the registers around it.
We aim at 300 ps of insertion and 60 ps of skew at SS, against targets of
350 ps and 80 ps over every sink (flops and SRAM clock pins) at SS and FF.
``cfg_clk`` gets its own small tree with the same targets.

Timing budgets
--------------

A ``clk`` stage at SS has 1,250 ps, less 40 ps of setup uncertainty, about
100 ps of LVT scan-flop clock-to-output and setup, 5% OCV and clock skew,
which leaves about 1,000 ps of logic and wire. The core ports keep
1,250 - 440 - 40 = 770 ps inside and the memory port 1,250 - 625 - 40 =
585 ps, so every port is registered close to its pin.

The SRAMs have only a typical timing model (about 218 ps read). They are
timed with a 10% derate at every corner, and every figure that rests on them
is an estimate.

Hold is repaired to 14 ps at the route stage, on global routes. That covers
the largest drop we measured from that estimate to sign-off's extraction on
the same endpoints (13.6 ps) and the Liberty models' difference from flat
timing in hold (0.3 ps). The clock-tree stage repairs only real misses.

The multiplier's column accumulator and the adder's chunk carry are
one-cycle loops, because a further stage there costs throughput instead of
recovering slack. They are kept to a 4:2 compressor and a carry-select mux.

LVT is the first threshold flavor, so flops, clock buffers and hold buffers
are LVT. An RVT scan flop's clock-to-output and setup are about 140 to 165
ps at SS, which would cut the stage budget to about 930 ps and push the
clock tree past 350 ps. RVT serves logic with slack, and SLVT only where
repair needs it, with a script that holds SLVT to 28% of cells.

Released block: second layout
-----------------------------

The adder's mend (Sizing) adds registers and changes the sum and round
passes, which the spare cells of release 1.1.1's layout cannot carry. The
released block is therefore synthesized and laid out anew from the 1.1
sources by ``make gds`` in ``build/flow``, with the settings of
``flow/settings/block.tcl`` over the release's. They are those of the later
products, the speed grade's on the same outline: the stages from the clock
tree on time and extract as sign-off does, setup repair changes only the
paths under 60 ps, hold is repaired to 10 ps at the route stage and 9 ps in
the ECO stage, and the scan pins of chains 1 to 7 stay at the released
abstract's offsets. The chains are cut after legalization, since on the
first layout legalization carried a flop of the channel between the
register-file SRAMs 7 um across a cut. The layout ends at +83.6 ps of setup
at SS and +11.2 ps of hold at FF on sign-off's extraction
(``runs/r35.rst``).

What the chip sees of the block stays: the die, 161.190 x 107.460 um, all
767 pins with their layers, shapes, offsets and order, the port budgets and
the SDC files. ``signoff/saone_vpu.toml`` holds ports, pins, pin order and
outline in a ``[frozen]`` table against release 1.1.1's final DEF, and
``make check-pins-release`` compares the final abstract with the released
one pin by pin. Every cell is placed anew, so the timing views change.

Release 1.1.1's layout is still built, by ``make gds-1.1.1`` in
``build/1.1.1``, from the 1.0 RTL and release 1.1's adder with the
metal-only patch stage, because layout revision 2 is an ECO on it and the
``[frozen]`` table starts from it. ``make check-base-1.1.1`` shows its 1.0
stages equal to release 1.0 byte for byte, and its final DEF has release
1.1.1's sha256 (``0e9624e6...``). It is no product and is not signed off.

Derivative: saone_vpu-dense
---------------------------

``saone_vpu-dense`` is a second product: the same 1.1 RTL, function, ID and
pins, synthesized and laid out anew on a die of at most 85% of release
1.0's, 14,723 um2 against 17,321.5 um2, still 1.5:1 and with the same
core-to-die margins. It departs by design from the requirements' 56%
starting utilization: it starts at 66.5%. The released ``saone_vpu`` keeps
the 56% outline and its floorplan check. The derivative is built by
``make TARGET-dense`` in ``build/dense`` from the release's flow with the
settings of ``flow/settings/dense.tcl`` over the release's, and signed off by
``signoff/saone_vpu_dense.toml``.

Outline
~~~~~~~

The release's margins are four rows (1.08 um) at top and bottom and 1.62 um
at each side. With the core at 1.5:1 on the row and site grid, 358 rows of
0.27 um by 2,685 sites of 0.054 um give a 144.990 x 96.660 um core and a
148.230 x 98.820 um die, 14,648.1 um2 (84.6% of release 1.0's). One row more
(359 rows, 96.930 um, by 2,693 sites) gives a 148.662 x 99.090 um die of
14,731.1 um2, over the goal, so 358 rows is the largest outline that meets it.
The 1.1 netlist (47,793 cells, 7,637.0 um2 of scan-swapped standard cells)
with its taps and the 1,591.7 um2 of SRAMs starts at 66.46% of that core
(``build/dense/reports/floorplan.txt``).

Free rows
~~~~~~~~~

Starting utilization counts the SRAMs as full and so hides how full the rows
are. The budget is the density of the free rows: the core less the SRAMs,
their halos and pin keep-outs, and the taps. The release had 13,133 um2 of
free rows and its cells started at 0.58 of them and ended at 0.634 after the
flow's additions. The derivative's core has 14,015 um2; with the release's
4 um halo all round each SRAM its free rows would be 10,519 um2 (a start of
0.726), so the halos are cut first.

The halos were counted on the release's routed layout (``7_final.def``),
slice by slice of 1 um in front of and beside each SRAM column, in wire
length over the column's height (full-height tracks used):

.. list-table::
   :header-rows: 1

   * - Slice (copy A, the fullest)
     - M3
     - M5
     - M7
     - M4 across (um)
   * - pin side, 0-1 um
     - 2.1 / 3.2
     - 8.4 / 7.7
     - 3.6 / 3.4
     - 227 / 239
   * - pin side, 3-4 um
     - 3.9 / 1.3
     - 10.0 / 7.3
     - 1.7 / 3.1
     - 273 / 286
   * - other side, 0-1 um
     - 0.1 / 0.8
     - 4.0 / 5.2
     - 0.2 / 1.2
     - 118 / 102

(lower / upper bank). In the 4 um in front of copy A the vertical wiring
took about 58 full-height tracks (36 on M5, 12 on M3, 11 on M7). At the
route stage's adjustments (M3 0.35, M5 0.20, M7 0.15) one micron of rows
holds 18.1 + 16.7 + 13.3 = 48 such tracks, so 1.2 um holds that wiring; the
keep-out stays at 3 um, 2.5 times it, since the pins' M4 stubs and vias land
there. On the SRAMs' other sides no pin needs the rows, and the wiring there
passes over cells anyway: the halo is 1 um, which keeps the rows' rails and
endcaps off the SRAM edge. That wins 829 um2 of rows: the derivative has
11,351 um2 of free rows, and the netlist starts at 0.673 of them. The 10 um
channels between the columns and to the east edge stay: their rows are free
rows, of which only the halos beside the SRAMs are lost, and copy B's and
the staging SRAMs' pins, and the memory port's registers, are fed through
them.

Bands and density caps
~~~~~~~~~~~~~~~~~~~~~~

The bands are cut as in the release, west to east, with the multiplier at
0.90 of the others' density. In the release's first placed run the worst
congestion was in front of copy A's pins (107%), and the multiplier has the
densest wiring. Left to itself, placement then evens every band out, and the
flow adds its buffers on top. Global placement therefore gets two density
caps in the derivative: 85% on the multiplier band and 85% on the 10 um of
rows in front of copy A's keep-out. They are partial placement blockages
that the placement stage removes before legalisation.

.. list-table:: Free-row density by band (derivative, ``runs/r20.rst``)
   :header-rows: 1

   * - Band
     - Start
     - Placed
     - Global route
     - Final
     - Release final
   * - block
     - 0.673
     - 0.706
     - 0.736
     - 0.745
     - 0.634
   * - control
     - 0.703
     - 0.772
     - 0.793
     - 0.802
     - 0.636
   * - multiplier
     - 0.633
     - 0.645
     - 0.657
     - 0.664
     - 0.617
   * - adder
     - 0.704
     - 0.735
     - 0.788
     - 0.801
     - 0.649
   * - load-store
     - 0.703
     - 0.776
     - 0.829
     - 0.838
     - 0.661
   * - 10 um in front of copy A
     - (no unit)
     - 0.664
     - 0.690
     - 0.701
     - 0.651

The multiplier and the rows in front of copy A end 0.05 above the release's
final density, the most that the other bands leave: holding them at the
release's 0.62 and 0.65 would leave control and load-store more than full.
The other bands route at 0.80 to 0.86 (0 faults after detailed routing,
``runs/r20.rst``).

Spares, pins and power
~~~~~~~~~~~~~~~~~~~~~~

The spare grid is scaled to the new core, 18.12 x 16.11 um (an eighth of its
width and a sixth of its height), and again holds 576 cells in 36 groups.
The port pins are spread again on the west and east edges, 8.6 um shorter;
the chain pins keep x 4 to 20 with their north and south twins. The power
grid keeps its pitch and layers, and the IR-drop feed points are written
from the derivative's floorplan (``signoff/saone_vpu_dense.power.toml``).

Closure
~~~~~~~

``signoff_correlation`` is on, so the stages from the clock tree on time
the gates input by input and those from routing extract in sign-off's engine.
On the derivative the final hold at FF read at most 9.2 ps below the route
stage's estimate on the same endpoints (0.1% of them 6.3 ps, median 0.3 ps),
so the route stage repairs hold to 10 ps, and the ECO stage, which reads
sign-off's extraction, runs a round where hold is under 9 ps and repairs it
to 9 ps, the release's sign-off margin. The route stage repairs setup on
global routes by a stated threshold: it changes only the cells of the paths
under 60 ps (``setup_repair_scope failing``; the tools' hook gives the
router's option for it), so that the result no longer hangs on whether a
resizing of the whole netlist is kept (r09 to r12 ranged +36 to +115 ps on
one netlist).

Speed grade: saone_vpu-900
--------------------------

``saone_vpu-900`` is a third product: the released block's function, ports,
outline and every pin position, closed with ``clk`` at 900 MHz, a period of
exactly 1,111 ps, and every other target of the requirements unchanged, so
that a chip whose cores run faster places it in the same sixteen places. It
is the 1.1 RTL synthesized and laid out anew by ``make TARGET-900`` in
``build/900``, with the settings of ``flow/settings/900.tcl`` over the
release's, and signed off by ``signoff/saone_vpu_900.toml``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``saone_vpu``
     - ``saone_vpu-900``
   * - clocks
     - ``clk`` 1,250 ps; ``cfg_clk`` and shift 10 ns
     - ``clk`` 1,111 ps; ``cfg_clk`` and shift 10 ns
   * - uncertainty, OCV, port budgets
     - 40 / 10 ps, 5%; core 440 ps, memory 625 ps, configuration 5 ns
     - the same in ns, so the block's inside time falls from 770 to 631 ps
       on the core ports and from 585 to 446 ps on the memory port
   * - outline and pins
     - 390 rows by 2,925 sites, die 161.190 x 107.460 um
     - the same; all 767 pins at the released abstract's offsets and
       layers, the scan pins of chains 1 to 7 too
   * - design description
     - ``design.json``
     - ``design_900.json``: the same sources and bench, ``clk``
       ``period_ns`` and ``target_ns`` 1.111
   * - constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - the same files; ``FUNC_CLK_PERIOD_PS`` = 1111

Constraints. Each SDC sets two variables: the mode's ``clk`` period and
``clk``'s functional period, 1,250 ps unless the environment gives
``FUNC_CLK_PERIOD_PS``. The functional mode clocks ``clk`` at the
functional period and the shift mode at 10 ns; the reset and crossing bounds
are one functional period in both modes, because the layout is the same; the
scan ports keep 625 ps in ``func``, the memory port's budget, whatever the
period. The grade's make targets export the period from its design
description, the flow's stages and the hand-off SDC read it from there, and
sign-off reads it from the configuration's mode variables. The released
products read no variable and keep 1,250 ps; their stages rebuilt with the
new files came out byte for byte.

Outline and pins. The outline is the released one, fixed at the RTL freeze.
The grade's netlist starts at 56.11% of it (the release 56.03%), so it
departs from the requirements' 56% start by 0.11 points, by design; its
floorplan check holds the outline, 1.5:1 and the start within 0.5 points.
Synthesis at 1,111 ps grew the cell area by 0.15% over the 1.1 netlist's
(8,459.7 against 8,446.9 um2), well inside the 5% allowed. The pins are
placed by the release's rules from the same outline, so they come out at the
released offsets; only the scan pins of chains 1 to 7, which the release put
over the median x of each chain's flops, are fixed at the released abstract's
offsets (``scan_pin_x``), and each chain, the release's slice of equal flop
count, is stitched to its pin. ``make check-pins-placed-900`` compares all
767 pins of the placed layout's abstract with the released abstract's
(``base/1.1/pins.lef``), in CI too, and ``check-pins-release`` the final
one's. Spares stay 576 on the release's grid; the feed points are the
release's (``signoff/saone_vpu_900.power.toml``, written from the grade's
floorplan).

First timing and levers. At 1,111 ps a ``clk`` stage has 1,071 ps after
setup uncertainty, 139 ps less than at 800 MHz. The released layout timed at
the new period on sign-off's extraction missed by 90.7 ps at SS, 151
endpoints, all in long control and compare cones inside the units (143 of
them in the multiplier's round and compare stage); the SRAM paths started at
+14.3 ps, and no port or clock-gate path failed (``runs/r23.rst``). The
levers, cheapest first, each carried only where that sort shows its cause:

1. synthesis at 1,111 ps with its uncertainty (carried: the failing cones
   are mapped for a 1,210 ps stage);
2. SLVT only on the paths under a stated threshold, counted at every stage;
3. timing-driven placement with the multiplier band at the release's density,
   the port registers beside their pins, and the SRAM cones beside the SRAMs
   if that class starts short;
4. a clock tree within 350 ps insertion and 80 ps skew over every sink at SS
   and FF, with useful skew only inside that window and off the port
   registers, and the clock gates' enable paths read with setup;
5. RTL, last, for a path class that the others cannot close.

The first try with lever 1 met setup with +82.4 ps at SS, and the second
(chains of equal length) +79.9 ps, with no endpoint class within 50 ps at
global route, so levers 2 to 5 had nothing to act on and were not carried:
SLVT stays where synthesis and the repairs put it, which only touch paths
under their stated margins, 3.96% of cells at the end.

Closure. ``signoff_correlation`` is on from the first run. On the grade's
first layout hold on sign-off's extraction read at most 8.2 ps below the route
stage's estimate (median 0.2 ps), so the route stage repairs hold to 10 ps and
the ECO stage, on sign-off's extraction, runs a round where hold is under
9 ps and repairs it to 9 ps. The route stage repairs setup by a stated
threshold, on the paths under 60 ps only. Power rises with the clock, to
21.8 mW in the workload at SS, of which the SRAMs' stated 1.5 mW each is not
scaled with the clock; IR drop stays under 0.5%. Throughput stays 9 cycles a
512-bit addition and 256 a multiply, 284 ns a multiply instead of 320.

Had 1,111 ps not closed after three well-founded tries, the fastest period
that closes every other target would have been the grade's result, its
description and SDC taking that period together so that only the goal fails,
and its run ending SIGNOFF OPEN with a pending row.

Power recovery: saone_vpu-lp
----------------------------

``saone_vpu-lp`` is a fourth product: the released block's function, ID,
ports, cycle behaviour, outline and every pin position, closed with ``clk``
at 1,250 ps and every target of the requirements, drawing at most
17.25 mW in the workload at SS, 15% under the released block's 20.30 mW,
with leakage at most 0.973 mW. A chip that places sixteen instances saves
at least 49 mW with no change to its floorplan (88 mW at the product's
14.82 mW). It is the 1.1 RTL with the
define ``VPU_LOW_POWER``, set only by its design description
``design_lp.json``, synthesized and laid out anew by ``make TARGET-lp`` in
``build/lp`` with the settings of ``flow/settings/lp.tcl`` over the
release's, and signed off by ``signoff/saone_vpu_lp.toml``. With the define
off the sources give the 1.1 netlist byte for byte, and the three released
products rebuild unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - ``saone_vpu``
     - ``saone_vpu-lp``
   * - function, ports, cycles
     - 1.1 RTL
     - the same at every port, cycle for cycle; 9 cycles a 512-bit
       addition, 256 a multiply
   * - RTL
     - 1.1
     - the same files with ``VPU_LOW_POWER``: 38 more clock gates, no unit
       file copied
   * - clocks, budgets
     - ``clk`` 1,250 ps; 40 / 10 ps, 5% OCV; core 440 ps, memory 625 ps,
       configuration 5 ns
     - the same, the same SDC files
   * - outline and pins
     - 390 rows by 2,925 sites, 767 pins
     - the same; all 767 pins at the released abstract's offsets, the scan
       pins of chains 1 to 7 fixed there; start 55.11%
   * - power in the workload at SS
     - 20.30 mW
     - at most 17.25 mW, leakage at most 0.973 mW (goals of the product's
       configuration)

Where the power goes. We measured the released block before choosing any
lever (``runs/r26.rst``). Of its 20.30 mW, the SRAMs' stated 9.0 mW and
their leakage of 0.77 mW are fixed, so the design controls 10.53 mW. The
SRAM clock pins take 4.62 mW of it, because each macro's ``rclk`` and
``wclk`` take 1.345 pJ an edge and run in every cycle their unit's gate is
open, while 75 to 88% of those edges access nothing. The flops take
3.36 mW (the multiplier's 2.21 mW), the clock tree 1.55 mW, and logic,
repair and hold buffers 0.89 mW. The logic's leakage is 0.20 mW.

The levers, largest measured share first:

1. SRAM clocks. Each register-file and staging macro takes ``rclk`` and
   ``wclk`` from a gate of its own, fed from its unit's gated clock. The
   write gate opens on the port's write enable; the register file's read
   gate opens on any request for that copy and bank, a superset of the read
   enable that leaves the address compare of the collision test off the
   gate's enable path, and the staging read gate on its read enable. Both
   are enables of the same cycle, never registered a cycle early. The
   wrappers take ``read_clk`` and ``write_clk`` apart under the define.
   Each gate drives its pin through the release's BUFx16f, and the clock
   tree stage places gate and buffer beside the macro and feeds both gates
   of a macro from the branch net that brings the pins nearest the mean
   arrival of the neighbouring registers (``sram_pin_gates``, a setting of
   this product alone). r26 put this lever at about 3.5 mW.
2. Register groups of at least 8 flops that load in few of their unit's
   active cycles, each gated by its load condition in place of its hold
   multiplexer: the multiplier's 18 operand entries (64 bits each, loaded on
   4.3% of the unit's edges), its two product slots with their job and
   counts, its two tails, the sequencer's two skid registers, the command
   counter and the configuration read data. A counter's gate opens on a
   count, on a configuration write to it and on the reset; a group without
   a reset (the skid registers, ``hold_rdata``) is gated by its load
   condition alone. Registers that load in most cycles (``mulcnt``, the
   pipeline rows, ``head``, ``response_out``) are no candidates, and groups
   worth about 0.03 mW (``meta``, the adder's ``cmd_meta``) are not gated.
3. Threshold by slack. In the ECO stage, on sign-off's extraction, SLVT and
   LVT logic cells go to their RVT twin where every path through the cell
   keeps 60 ps of setup at SS, one cell at a time from the most slack down
   (``vt_recovery_margin``). Flops, clock gates, clock and hold buffers
   keep their flavor. No wire changes, since the twins share footprint and
   pins.
4. Hold buffers. Hold repair may use the kit's RVT delay cells in place of
   chains of buffers (``hold_delay_cells``), and the margins come from this
   layout's correlation: the ECO stage's extraction equals sign-off's, so
   it repairs to 3 ps, and the route stage pads to 5 ps.

Every new gate is the project's clock-gate wrapper with ``scan_en`` as its
test enable, so shift clocks every flop. The gating is proved unit by unit
against the sources with the define off, with the SRAM models read as logic
(``make equiv-gating-lp``); the register-by-register form of that proof is
undecided, so RTL assertions check each gated group's loads and holds in
the testbench's runs, in sign-off's bench simulator and in the project's
(``runs/r30.rst``). Power is judged on sign-off's power check, which
counts gated clocks from the workload; each try was also read at placement
and after the clock tree with the stage method of ``make stage-power``.

Result. The first well-founded try reached 14.84 mW and the second, with
the hold margins from correlation, 14.82 mW with 0.963 mW of leakage and
+60.3 ps of setup at SS (``runs/r27.rst``, ``runs/r28.rst``). The goal
rests on the SRAMs' typical-only models and their stated 1.5 mW, which are
about 10.9 of the 14.8 mW.

Layout revision 2
-----------------

``saone_vpu-r2`` is layout revision 2 of the released block. It adds rounding
toward -infinity and toward +infinity, which interval arithmetic needs: a
scientific code that bounds the rounding error of a long computation carries
a lower and an upper bound, each rounded in its own direction, and release
1.1 rounds only to nearest even or toward zero. The change is an all-layer
ECO on the routed layout of release 1.1.1, so the chip takes it as a new
revision of the same hard macro.

What stays:

- ``saone_vpu``, ``saone_vpu-dense``, ``saone_vpu-900`` and ``saone_vpu-lp``,
  built from the 1.1 sources without the patch;
- the die, 161.190 x 107.460 um, all 767 pins with their layers and offsets,
  the port budgets and the SDC files;
- each cell of release 1.1.1's layout with its name, master, place and
  orientation, apart from those that the patch removes;
- the cycle counts of the interface specification (Throughput) in all four
  rounding modes.

Function
~~~~~~~~

The rounding mode becomes {RMODE bit 2, RMODE bit 0}, numbered as the RISC-V
``frm`` field, and ID reads 0x5650_020N. Once the result's sign is known, a
directed mode rounds the magnitude toward zero, as mode 1 does, or away from
zero, which is new. Away from zero also changes the result of an underflow,
the sign of an exact zero sum and what VSTORE writes at a format's range
limits. The rules are given once, in the interface specification (Rounding,
Overflow and underflow, VSTORE, and Configuration port, Registers). With
RMODE bit 2 at 0 the block gives release 1.1's function.

RTL patch
~~~~~~~~~

The change is kept as patches in ``eco/``: ``eco/rtl.patch`` for the RTL and
``eco/model.patch`` for the reference model and its case generator.
``make r2-src`` applies both to a copy in ``build/r2/src``, which the product's
design description ``design_r2.json`` names. The product's configuration is
``signoff/saone_vpu_r2.toml``: ``name = "saone_vpu-r2"``, the locked limits,
``files.synth`` set to ``build/r2/synth/1_synth.v``, and a ``[frozen]``
table that keeps ports, placement, pins, pin order and outline against
release 1.1.1's final DEF, ``build/1.1.1/8_patch.def``.

The patch touches five units:

- Configuration. A register ``directed`` holds RMODE bit 2, with the clock,
  reset and write of ``rmode``. RMODE reads back {directed, halt, rmode},
  and ``LAYOUT_REVISION`` is 2.
- Sequencer. ``issue_t`` gains a ``directed`` field, placed first so that no
  existing register's bit index moves. The same rule places the new fields
  below.
- Adder. ``cmd_directed`` and ``order_directed`` carry the bit to a new
  first field of ``job_t``. The round pass's record gains ``away``, resolved
  with the result's sign at the final stage. Away from zero increments on
  guard OR sticky, an underflow away from zero writes the smallest normal as
  a new pattern beside the largest value's, an exact zero sum is -0 toward
  -infinity, and a sum of two zeros takes its sign at classification. The
  saturation patterns follow the category that the job register holds, so
  that the chunk and its increment never wait on the rounding decision. A
  sum at exponent -524289 that a missed carry leaves at the smallest normal
  away from zero takes that pattern in the increment stage.
- Multiplier and divider. ``cmd_directed`` is resolved into ``away`` at
  issue with the XOR of the operands' signs, and travels with the operation
  and the product slot. The divider gives it as the output ``job_away``. The
  round stage increments on round OR sticky, and ``r_min`` writes the
  smallest normal.
- Load-store unit. ``op_away`` and ``op_toward`` are resolved at issue with
  the stored value's sign, and ``store_least`` (E = 1 with the leading bit)
  and ``store_largest`` (E = 2^es - 2 with all fss + 1 bits) select the
  stored patterns.

Every new bit is 0 while RMODE bit 2 is 0, and with the new registers at 0
the logic is release 1.1's. The patch adds 18 registers, all of them scan
flops:

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Clock
     - Reset
   * - ``cmd_directed``
     - adder
     - ``clk``
     - none, as ``cmd_rmode``
   * - ``order_directed``, ``set_job[117]``, ``buffer_job[0][117]``,
       ``buffer_job[1][117]``, ``round_job[0][91]``, ``round_job[1][91]``
     - adder
     - adder gate
     - none
   * - ``directed``
     - configuration
     - configuration gate
     - core reset, to 0
   * - ``cmd_directed``, ``op_cur[66]``, ``op_next[66]``, ``slot_away[0]``,
       ``slot_away[1]``, ``r_min``
     - multiplier
     - multiplier gate
     - none
   * - ``op_away``, ``op_toward``, ``store_least``, ``store_largest``
     - load-store unit
     - load-store gate
     - none

The registers without reset load with their command before any use, as the
registers they widen do.

Each new register takes the clock of the register it widens, as the RTL
clocks that register. This matters in the adder. Its gate is enabled by
``busy | !rst_n``, which is still low in the cycle a command issues to an
idle adder, and ``cmd_rmode`` is on ``clk`` for that reason. Behind the gate,
``cmd_directed`` would miss the load: with the adder idle and RMODE at 4, a
VADD of -1.0 and -2^-100 at PREC 64 would give -1.0, rounded to nearest,
instead of -(1 + 2^-63). In the layout each new register therefore joins a
leaf of the net that its RTL names. Sign-off's ``equiv`` and ``rtl`` checks
compare the clock source of each register, and fail on a register that the
layout clocks from another net.

Synthesis of the patched RTL with the release's settings gives 48,734 cells
and 10,297 registers, against 48,333 and 10,279 for the 1.1 RTL. Synthesis
moves the cell count by about 100 per unit between runs, in units that the
patch does not touch as well, so the patch is derived from the netlists and
not from cell counts. ``make check-registers-r2`` lists every register bit
of the 1.1 RTL (10,478, of which synthesis keeps 10,279) under its name with
its output, polarity and clock: 0 missing, 0 changed and 18 new.

Logic patch
~~~~~~~~~~~

``scripts/eco_patch.py`` compares release 1.1.1's final netlist
(``build/1.1.1/8_patch.v``) with the product's synthesized netlist, both cut
at their registers, which are paired by name.

1. It proves with ABC which points differ: register inputs, clock-gate
   enables, SRAM inputs and the block's outputs.
2. An old net whose new version differs only through the new registers is
   driven by a copy of that version, so the logic behind it stays in place.
   The rest of the new logic is copied down to nets that the old netlist
   already has.
3. Cells left without loads are removed.
4. The patched netlist is proved equal to the synthesized one at each
   point. Where the proof fails, its counterexamples are added and the steps
   repeat until it holds.

The result is ``eco/r2_logic.patch``, a generated file that
``make eco-patch-r2`` writes and ``make check-eco-patch-r2`` writes again
and compares. Before anything is placed, ``make equiv-patch-r2`` applies it to
the released netlist and proves the result equal to the synthesized netlist
in the project's equivalence check.

ECO stages
~~~~~~~~~~

In release 1.5, ``make eco-r2`` ran ``flow/r2_eco.tcl`` (commit ``b8a2539``) with
the settings of ``flow/settings/r2.tcl``, on 8 threads, from
``build/flow/8_patch.odb``.
That is the released database rebuilt from committed files, and its DEF has
the sha256 of release 1.1.1 (``0e9624e6...``).

1. Fill is removed and the patch applied: cells added, pins moved, cells
   removed.
2. Each new cell starts at the mean of the placed cells on its nets and is
   legalized with the start cells locked. The spare cells stay where they
   are, and free for later metal-only changes.
3. Each new register joins a scan chain after the nearest flop of its clock
   that has a successor in its chain, and takes that flop's scan-enable net.
   The chain pins and the order around the new flop stay.
4. Each new register moves from the root net that its RTL names (a unit
   gate's output, or ``clk``) to the nearest leaf of that net's tree. No tree
   is rebuilt.
5. The start cells are kept from repair (dont_touch), so setup is mended on
   new cells and hold by new buffers, in both modes. Hold repair covers the
   paths of each leaf that gained a sink.
6. Global routing, incremental and only on the nets whose pins changed,
   gives ``9_eco_place``. Detailed routing and fill then give
   ``10_eco_route`` with its DEF, netlist and SPEF.

The stage reports the cells added and removed, the start cells moved (which
must be 0) and resized, the nets rerouted, the worst setup at SS and hold at
FF as placed, repaired and routed, and the worst paths through rerouted
nets. ``make gds-r2``, ``make signoff-r2`` and ``make handoff-r2`` then run
as for the other products.

Each try is judged twice, at ``9_eco_place`` and after routing:

- the worst setup paths at SS through the patch;
- hold at FF;
- global-route overflow and the number of rerouted nets;
- the layout picture ``doc/layout_r2.png``, with the new cells marked.

The run record keeps these figures with the patch's size and its proof.
Clock insertion and skew are measured again over all sinks at SS and FF,
and the whole sign-off run of the product follows, with ``[frozen]``,
``equiv`` against the synthesized netlist and ``rtl`` against the patched RTL.

If a target cannot be met with the start cells in place, we move the fewest
cells that meet it. Each moved cell is named in the ``except`` list of
``[frozen]`` with its reason, as each start cell that the patch removes is.
A relayout of the block is not part of this product. After three well-founded attempts that
miss a target, the product stays SIGNOFF OPEN on it with its best figure, and
the README says what limits it.

Tests
~~~~~

- Cases. The patched model regenerates the eleven locked runs and
  ``edge_rate`` with their seeds, and adds the runs ``rounding`` (13,423 of
  the bench's 16,384 records) and ``edge_modes``. Sign-off's bench takes
  twelve runs, so ``rounding`` opens with the body of the configuration run,
  and the bench runs ``config`` no more on its own. ``rounding`` covers the
  directed modes on VADD, VSUB, VMUL, VDIV and VSTORE at precisions sampled from 1 to 512, both signs, exact, inexact and
  tie results, carries out of the top, both exponent limits in each mode and
  sign, directed stores at a format's range limits, exact zero sums, a mode
  written while each unit is idle and between back-to-back commands, and the
  cycle counts in each mode.
- Comparison. ``make r2-compare`` compares each regenerated run with its
  locked case record by record, and accepts a difference only by a rule of
  revision 2: a read of the block's own ID, RMODE's read-back of bit 2, or a
  result after a write that sets bit 2. ``make r2-compare-faults`` shows it
  failing on the five faulty cases of ``tests/cases/r2_compare``.
- Model. ``make r2-model-test`` runs the patched model's own rounding tests,
  and the locked self-test with its three reads of the block's own ID at
  revision 2.
- Bench. All twelve runs pass in sign-off's simulator and in the project's
  (``make bench-sim-r2``). ``edge_modes`` holds sums at the ends of the
  exponent range to 10 cycles in every mode; on release 1.1's adder it
  fails at 22 cycles.
- Netlists. Sign-off runs the bench on the synthesized and the final
  netlist. The scan shift test through every chain (``make scan-test-r2``)
  and the four-state reset test (``make reset-x-test-r2``) run on the final
  netlist.
- Released products. ``make check-base-1.1.1`` holds the start's 1.0
  stages byte for byte, and ``signoff run --release`` runs on each
  product.

Second layout
~~~~~~~~~~~~~

Release 1.5 met every target with no start cell moved, but its logic patch
was no ECO that a chip team would take to a later metal fix: 5,476 cells
added and 5,381 removed against the 150 to 500 planned, 1,886 register
inputs moved, 17,152 nets routed again (10,727 whose pins changed, the rest
moved by the router to clear an overflow of 3,677 after the incremental
global route), and hold at FF down from the release's +8.8 ps to +3.1 ps.
The cause was the derivation. For every register input that differed, the
generator copied the new netlist's whole cone down to nets that carry the
same function. The RTL change enters at a few places, but the round
increments and the result patterns sit in front of the carry networks and of
the multiplexers of 1,152 operand registers, so all of that logic was
copied. Its rectification option took nets on random simulation alone,
chose nets that agree only on the vectors seen, and did not converge.

The second layout keeps release 1.5's function, RTL and model patches,
cases, synthesized netlist, name, ID and design description. Only the logic
patch and the layout change.

Rectification. ``scripts/eco_patch.py --rectify`` drives a released net n by
a new function f where a proof accepts it:

- Candidates. A released net is a candidate where its values equal those of
  a net of the product's netlist with every new register at 0, while the
  new registers change that net. n then carries the released version of the
  net, and the new version is f. With the registers at 0 the product is
  release 1.1, so this pairs each released net with its new version wherever
  synthesis kept one.
- Function. f is either a copy of the new version's cells, down to nets that
  the patched netlist has, or a two-input gate (AND, OR, XOR) of n itself
  and one factor: a new register, a cheap net behind the new registers, or a
  factor that an earlier gate made from one of those and a released net.
  The cheaper form is taken. Functions accepted before and the new registers
  count as nets that the patched netlist has, and a candidate whose function
  reads a net behind its own loads is rejected, so no loop forms. All cells
  come from the product's netlist or are two-input gates of the library, so
  the patch is mapped with the release's settings.
- Split. Only loads of n through which an open point is reached take f, and
  never a scan input, scan enable or clock pin. The other loads keep the
  released driver.
- Acceptance. Simulation with the compare's counterexamples proposes and
  rejects. A candidate is accepted only when ABC proves every point behind
  the moved loads: each open point that it claims, and each point that was
  equal before. A counterexample or an undecided proof rejects it, and the
  counterexample joins the vectors.
- Order. Candidates are tried by the open points behind them per cell of f,
  best first, and each is judged again on what simulation finds it mends.
- Rest. A point that no accepted net mends keeps a copy of its new cone,
  proved at its point, and the derivation log lists it with its cells and
  the reason.

``make rectify-probe-r2`` runs release 1.5's option for its first six
choices and puts each to the proof. The patch is ``eco/r2_logic.patch``,
its derivation log ``eco/r2_logic.log``, and ``make equiv-patch-r2`` proves
the patched netlist equal to the product's synthesized netlist before
anything is placed. ``make check-patch-chains-r2`` checks by connection that
every released scan flop keeps its SI, SE and CLK nets and every clock gate
its CLK and SE nets.

Layout. ``make eco-r2`` runs two stages from ``build/1.1.1/8_patch.odb`` on
8 threads:

1. ``flow/r2_eco_place.tcl`` applies the patch, places each new cell at the
   mean of its neighbours with every start cell firm, legalizes, stitches and
   clocks the new registers as release 1.5 did, copies a leaf's driver
   beside new registers far from every leaf, repairs on new cells and
   buffers only, and routes the nets whose pins changed globally
   (``9_eco_place``). The spares whose pins change are listed. On release
   1.5's patch endpoints sign-off's extraction read hold at FF up to 12.6 ps
   below the placement estimate (9.6 ps at the 0.1% point,
   ``make r2-hold-margin``), so the placed patch is repaired to 10 ps.
2. ``make check-new-registers-r2`` lists each new register with the clock
   net that its RTL names, the root traced from its leaf, the leaf and its
   distance, and its chain with its neighbours, and fails a register off
   its RTL's root or off the nearest leaf, and a chain of more than one
   clock (L1, L2).
3. ``flow/r2_eco_route.tcl`` routes in detail, then times every path of both
   modes at SS, TT and FF on sign-off's extraction. Where setup is under
   0 ps or hold under 3 ps, new buffers and new cells' sizes repair it (to
   5 ps), and the changed nets are routed again, for up to four rounds.
   Fill, the final database, DEF, netlist and SPEF follow.

The first try met every target: 1,706 cells added (18 registers) and 1,053
removed before placement, 3,738 nets whose pins changed, setup +35.5 ps at
SS and hold +8.8 ps at FF on sign-off's extraction with no round of repair,
and ``SIGNOFF PASS`` on the whole run and with ``--release``
(``runs/r33.rst``). The patch stays above the planned 500 cells, for the
reasons given by group in the run record.

Mended adder
~~~~~~~~~~~~

Release 1.8 puts the mended adder (Sizing) under the same patch and lays
the product out again on release 1.1.1's database with the same stages. The
logic patch grows to 4,198 cells added (57 registers, 18 of them for
directed rounding and the rest the mended adder's) and 3,155 removed, because the mend rewrites the sum pass's run counts and the round
pass's categories, all of which release 1.1.1's netlist computes
otherwise. Two choices of the RTL keep the patch within the clock on
released cells that cannot be resized: the run counts are registered a
cycle after their column, and the saturation patterns follow the
registered category, so the rounding decision never sits in front of the
64-bit increment. A new register more than 20 um from every leaf driver
of its root takes a copy of its leaf's driver beside it, on that driver's
input net (six copies), so that no leaf gains long clock wires. The layout
ends at +47.4 ps of setup at SS and +8.8 ps of hold at FF on sign-off's
extraction after one round of repair, with 9,073 nets whose pins changed
and no start cell moved or resized (``runs/r35.rst``).
