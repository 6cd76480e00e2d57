Integration notes
=================

These notes are for the chip team that places Saone-VPU beside each core.
Every figure comes from the signed-off layout named in the README, and
timing figures that involve an SRAM rest on the SRAMs' typical-only model
with a 10% derate, so they are estimates.

Outline and pins
----------------

The die is 161.190 x 107.460 um. The macro faces its core on the west edge
and its L2 slice on the east edge. The configuration chain and the scan
chains run from the south edge to the north edge. Offsets count from the
die's lower left corner, along y on the west and east edges and along x on
the south and north edges. Pins are 0.24 um long.

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Direction
     - Edge
     - Layer
     - Offset (um)
   * - ``cmd_inst``
     - 32
     - input
     - west
     - M4, M6
     - 3.996 to 12.816
   * - ``cmd_ready``
     - 1
     - output
     - west
     - M4
     - 13.116
   * - ``cmd_rs1``
     - 64
     - input
     - west
     - M4, M6
     - 13.392 to 31.356
   * - ``cmd_rs2``
     - 64
     - input
     - west
     - M4, M6
     - 31.632 to 49.596
   * - ``cmd_tag``
     - 5
     - input
     - west
     - M4, M6
     - 49.936 to 51.024
   * - ``cmd_valid``
     - 1
     - input
     - west
     - M4
     - 51.324
   * - ``rst_n``
     - 1
     - input
     - west
     - M6
     - 52.112
   * - ``cfg_id``
     - 4
     - input
     - west
     - M4, M6
     - 52.560 to 54.540
   * - ``cfg_clk``
     - 1
     - input
     - west
     - M6
     - 53.328
   * - ``clk``
     - 1
     - input
     - west
     - M4
     - 53.724
   * - ``cfg_rst_n``
     - 1
     - input
     - west
     - M4
     - 54.924
   * - ``scan_en``
     - 1
     - input
     - west
     - M4
     - 55.308
   * - ``rsp_data``
     - 64
     - output
     - west
     - M4, M6
     - 56.124 to 95.888
   * - ``rsp_flags``
     - 5
     - output
     - west
     - M4, M6
     - 96.540 to 99.036
   * - ``rsp_ready``
     - 1
     - input
     - west
     - M6
     - 99.664
   * - ``rsp_tag``
     - 5
     - output
     - west
     - M4, M6
     - 100.284 to 102.828
   * - ``rsp_valid``
     - 1
     - output
     - west
     - M6
     - 103.440
   * - ``scan_in``
     - 8
     - input
     - south
     - M5
     - 3.036 to 144.204
   * - ``cfg_s_ack``
     - 1
     - output
     - south
     - M5
     - 4.044
   * - ``cfg_s_addr``
     - 16
     - input
     - south
     - M5
     - 4.236 to 7.116
   * - ``cfg_s_err``
     - 1
     - output
     - south
     - M5
     - 7.308
   * - ``cfg_s_rdata``
     - 32
     - output
     - south
     - M5
     - 7.500 to 13.452
   * - ``cfg_s_req``
     - 1
     - input
     - south
     - M5
     - 13.644
   * - ``cfg_s_wdata``
     - 32
     - input
     - south
     - M5
     - 13.836 to 19.788
   * - ``cfg_s_write``
     - 1
     - input
     - south
     - M5
     - 19.980
   * - ``scan_out``
     - 8
     - output
     - north
     - M5
     - 3.036 to 144.204
   * - ``cfg_n_ack``
     - 1
     - input
     - north
     - M5
     - 4.044
   * - ``cfg_n_addr``
     - 16
     - output
     - north
     - M5
     - 4.236 to 7.116
   * - ``cfg_n_err``
     - 1
     - input
     - north
     - M5
     - 7.308
   * - ``cfg_n_rdata``
     - 32
     - input
     - north
     - M5
     - 7.500 to 13.452
   * - ``cfg_n_req``
     - 1
     - output
     - north
     - M5
     - 13.644
   * - ``cfg_n_wdata``
     - 32
     - output
     - north
     - M5
     - 13.836 to 19.788
   * - ``cfg_n_write``
     - 1
     - output
     - north
     - M5
     - 19.980
   * - ``mem_req_addr``
     - 44
     - output
     - east
     - M4, M6
     - 3.996 to 14.800
   * - ``mem_req_ready``
     - 1
     - input
     - east
     - M4
     - 15.036
   * - ``mem_req_tag``
     - 4
     - output
     - east
     - M4, M6
     - 15.312 to 16.044
   * - ``mem_req_valid``
     - 1
     - output
     - east
     - M6
     - 16.336
   * - ``mem_req_wdata``
     - 128
     - output
     - east
     - M4, M6
     - 16.572 to 48.464
   * - ``mem_req_write``
     - 1
     - output
     - east
     - M4
     - 48.732
   * - ``mem_req_wstrb``
     - 16
     - output
     - east
     - M4, M6
     - 48.976 to 52.716
   * - ``mem_rsp_rdata``
     - 128
     - input
     - east
     - M4, M6
     - 54.732 to 101.264
   * - ``mem_rsp_ready``
     - 1
     - output
     - east
     - M4
     - 101.628
   * - ``mem_rsp_tag``
     - 4
     - input
     - east
     - M4, M6
     - 101.968 to 103.116
   * - ``mem_rsp_valid``
     - 1
     - input
     - east
     - M6
     - 103.440

The table is written by ``scripts/pin_table.py`` from the final DEF.

Abutment
--------

Instances of one column are stacked with no gap and no mirroring. Every
north pin lies at the x offset and on the layer (M5) of its south twin
(``cfg_n_req`` over ``cfg_s_req``, ``scan_out[i]`` over ``scan_in[i]`` and
so on), so each instance's north pins touch the south pins of the one
above. ``make check-pins`` checks the 92 pairs in the database and in the
LEF abstract.

- Configuration chain. The chain's master drives the south pins of the
  bottom instance. Tie ``cfg_id[3:0]`` of each instance to a number unique
  in its column, since address bits 15:12 of an access select the
  instance. At the top of the column connect ``cfg_n_req`` to
  ``cfg_n_ack``, tie ``cfg_n_err`` high and ``cfg_n_rdata`` low, so an
  access that no instance claims completes with an error. A constant
  acknowledge would never return low and would stop the column.
- Scan chains. The eight chains of the bottom instance start at the tester's
  ``scan_in[7:0]``, each instance's ``scan_out[i]`` feeds ``scan_in[i]`` of
  the one above, and the top instance's ``scan_out[7:0]`` go to the tester.
  Chain 0 holds the 132 ``cfg_clk`` flops of an instance, chains 1 to 7
  hold 1,454 or 1,455 ``clk`` flops each (10,183), and every ``clk`` chain
  inverts. All
  instances of a column share ``scan_en``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 800 MHz, from the core's clock. It must run whenever ``rst_n`` is high.
   * - ``cfg_clk``
     - 100 MHz, common to the column, asynchronous to ``clk``
   * - ``scan_en``
     - 0 in functional operation, 1 to shift, with both clocks at 100 MHz

Clock insertion from the pin to every sink, SRAM clock pins and spare flops
included, with sign-off's extraction, one corner at a time
(``make check-clocks``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ``clk``
     - SS
     - 10,195
     - 244.3
     - 251.4
     - 276.7
   * - ``clk``
     - FF
     - 10,195
     - 134.9
     - 142.1
     - 159.3
   * - ``cfg_clk``
     - SS
     - 132
     - 82.3
     - 83.2
     - 84.3
   * - ``cfg_clk``
     - FF
     - 132
     - 45.5
     - 46.5
     - 47.7

The chip's tree balances the 16 instances and their cores on the mean. The
Liberty models carry the same insertion in their port arcs.

Resets
------

- ``rst_n`` (core) and ``cfg_rst_n`` (configuration) are active low and
  asynchronous at the pins, and each is synchronized by two flops of its own
  clock. Hold each low for at least three cycles of its clock.
- Release ``cfg_rst_n`` of a column and of its master together, and assert
  it on the whole column at once. An access cut by that reset then takes
  effect once or not at all, while resetting one instance alone can replay
  an access that another has already performed.
- ``rst_n`` can be asserted and released in any order with ``cfg_rst_n``.
  An access to an instance whose core is in reset completes with an error,
  and so can one claimed up to five ``cfg_clk`` cycles after the later of
  the two releases (interface specification, Clocks and resets). Boot code
  retries an access refused in that window, or waits five ``cfg_clk``
  cycles after the later release before it configures the column.
- Do not assert a core reset twice in a row less than one L2 round trip
  after the previous release (see Memory port). Two resets at any distance
  are safe.

Configuration registers
-----------------------

The interface specification (Configuration port, Registers) defines the
register map. Two fields concern code that runs at chip level:

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Bits
     - Use
   * - 0x000
     - ID
     - 11:8
     - Layout revision, 0 in release 1.0 and 1 in release 1.1. An instance
       of release 1.1 reads 0x5650_010N and one of release 1.0 reads
       0x5650_000N, where N is its ``cfg_id``.
   * - 0x008
     - RMODE
     - 1
     - HALT. While it is 1, CMDCNT and MULCNT hold their values, so both can
       be read as of one moment. A counter write still loads the value.

RMODE bit 0 is still the rounding mode, and every RMODE write sets both
bits. Code written for release 1.0 that writes RMODE with bit 1 set stops the
counters on release 1.1. A core reset clears HALT, and a configuration reset
leaves it as it is.

Memory port
-----------

The L2 slice must answer every request exactly once and in request order,
and a read must see every earlier write. After each core reset the unit
first sends a read of word 0 with tag 15 and ignores all responses until
that one, so the L2 slice must keep answering requests across a core reset.

Writes carry byte enables (``mem_req_wstrb``), and the L2 slice must write
only the enabled bytes. A store rewrites the bits around the value in its
two end bytes from the copy it read first, so software must keep other
writers away from a byte that a stored value covers only in part until the
store has completed. Bytes that the value does not touch can be written by
anyone at any time.

Power
-----

The block's grid uses M1 and M2 followpins, an M5 and M6 mesh at a 5.4 um
pitch, and M7 straps 0.544 um wide, which are the block's supply pins:

- ``VDD``: 15 straps, centres at x 8.020 to 159.220 um, 10.8 um apart
- ``VSS``: 15 straps, centres at x 2.620 to 153.820 um, 10.8 um apart

M8 and M9 are left free for the chip. The block's IR-drop analysis assumes
the chip's horizontal M8 straps cross every M7 strap every 10.8 um for each
rail, and feeds the grid only at those crossings. With that feed the
block's own static drop at SS is 0.43% on ``VDD`` (2.74 mV) and 0.46% on
``VSS`` (2.87 mV), within its share of 2% of the supply on each rail. The
SRAMs' share of the current is an estimate, so these figures are too. The
chip's grid from M8 up adds its own drop, so the chip's budget must leave
the block this share.

In the sustained workload at SS each instance draws 20.9 mW. The six SRAMs
account for 14.4 mW of it, 5.4 mW from their Liberty model and the stated
1.5 mW each on top, so that part is an estimate.

Timing views and constraints
----------------------------

- Liberty models at SS, TT and FF, each written in a session of its own
  with sign-off's extraction at that corner (``saone_vpu_signoff.spef``).
  They describe the functional mode, with ``scan_en`` at 0. The scan ports'
  arcs are the same in shift mode, where the other ports are not timed.
  ``make check-views`` times each model against flat timing of the block on
  the same extraction, arc by arc: each input's setup and hold against each
  clock that captures it and each output's maximum and minimum
  clock-to-output from each clock that launches it in ``func``, and the
  scan ports' arcs in ``shift``. Every arc agrees within 10 ps at every
  corner.
- Release 1.8 lays the block out anew (plan, Released block: second
  layout), so its models, netlist, SPEF, GDS and scan chains replace release
  1.1.1's as one set. The footprint, the pins, the budgets and the SDC
  files are release 1.1.1's.
- ``saone_vpu_MODE_CORNER.sdc`` holds the constraints of one mode (``func``,
  ``shift``) at one corner (``ss``, ``tt``, ``ff``) and needs nothing but the
  netlist, SPEF and that corner's libraries. It gives the port budgets of the
  interface specification against the clock arrival at the register nearest
  the mean at its own corner, which it names in ``-reference_pin``. Each file
  is written in a session with only its corner loaded, on sign-off's
  extraction, so it names the register that sign-off picks. Read at its
  corner, it gives sign-off's setup and hold slack at every timed port within
  0.5 ps (``make check-handoff-sdc``) with sign-off's extraction,
  ``saone_vpu_signoff.spef``, which serves every corner. Its names keep the
  hierarchy's ``/`` as a plain character under the divider ``|``, so a
  timer has to take that divider while it reads the file (in OpenSTA,
  ``sta::set_path_divider |`` around ``read_spef``).
- The kit's clock gates pass the clock only under a ``when`` condition on
  their enables, which OpenSTA takes as false with ``scan_en`` high. Shift
  mode must therefore be timed with sequential libraries whose clock gate
  arc has no such condition, or the registers behind each gate are left
  without a clock. The check reads such a copy of the libraries.
- The LEF abstract obstructs M1 to M7 over the whole block, less each pin
  with one track pitch round it, and has nothing on M8 or M9.

Hand-off views
--------------

``make handoff`` writes them from the signed-off database into
``build/handoff``, with ``SHA256SUMS``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``saone_vpu.gds``
     - layout, the SRAMs as empty cells of their own name
   * - ``saone_vpu.lef``
     - abstract
   * - ``saone_vpu_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models
   * - ``saone_vpu.v``
     - gate-level netlist without fill and taps
   * - ``saone_vpu_signoff.spef``
     - parasitics of the final layout, sign-off's extraction, the same at
       SS, TT and FF (the basis of the models and the SDC files)
   * - ``saone_vpu_func_ss.sdc`` to ``saone_vpu_shift_ff.sdc``
     - constraints by mode and corner
   * - ``vpu_model.c``, ``vpu_model.h``
     - C reference model
   * - ``interface.rst``, ``integration.rst``
     - interface specification and these notes

Derivative: saone_vpu-dense
---------------------------

``saone_vpu-dense`` is a second product with the same 1.1 RTL on a die of
84.6% of the released block's. It departs by design from the requirements'
56% starting utilization (it starts at 66.5%); every other target of the
requirements is met and signed off on it (README, Release 1.2). A chip
places either product in all sixteen places. Its hand-off is written by
``make handoff-dense`` into ``build/handoff_dense`` with the same file names.

What the chip sees the same:

- function, the configuration registers and the ID (revision 1, with HALT),
  the reset rules, the memory port's rules and the interface specification;
- the ports: names, directions, widths, the module's port order, the layers
  and edges of the pins and their order along each edge
  (``make check-pin-order-dense`` against the released abstract);
- the configuration chain's pins (``cfg_s_*``, ``cfg_n_*``) at the same x
  offsets, 4.044 to 19.980 um, with their north and south twins exact;
- the port budgets, modes and constraint files, and the SRAMs' stated power.

What differs:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``saone_vpu``
     - ``saone_vpu-dense``
   * - die (um)
     - 161.190 x 107.460
     - 148.230 x 98.820
   * - die area (um2)
     - 17,321.5
     - 14,648.1
   * - pin offsets on the west and east edges
     - table above
     - spread again over the 8.64 um shorter edges (table below)
   * - ``scan_in[i]``, ``scan_out[i]`` x offsets (um)
     - 3.036, 9.900, 26.364, 45.516, 68.172, 85.068, 106.620, 144.204
     - 3.036, 8.364, 26.316, 45.708, 67.212, 82.092, 105.660, 139.404
   * - supply straps (M7, 10.8 um pitch)
     - 15 ``VDD`` (x 8.020 to 159.220 um) and 15 ``VSS`` (x 2.620 to 153.820 um)
     - 13 ``VDD`` (x 8.020 to 137.620 um) and 14 ``VSS`` (x 2.620 to 143.020 um)
   * - power in the sustained workload at SS
     - 20.9 mW
     - 20.4 mW
   * - static IR drop, worst rail, block alone
     - 0.46%
     - 0.49%
   * - ``clk`` insertion at SS, earliest / mean / latest (ps)
     - 244.3 / 251.4 / 276.7
     - 226.3 / 234.0 / 261.5
   * - ``clk`` insertion at FF, earliest / mean / latest (ps)
     - 134.9 / 142.1 / 159.3
     - 122.9 / 131.5 / 151.5
   * - ``cfg_clk`` insertion at SS and FF, mean (ps)
     - 83.2 and 46.5
     - 85.1 and 48.5

A column may not mix the two products. The configuration chain would abut,
since its pins keep their offsets, but each scan chain's pins stand where
that chain runs in the block, so ``scan_out[i]`` of one product does not lie
over ``scan_in[i]`` of the other, and the dies differ in width. Both
products are also the same cell, ``saone_vpu``, in their LEF, Liberty and
netlist, so one chip takes one of them. The chip's clock tree balances the
derivative on its own insertion (above, and in its Liberty models).

Pins of the derivative, written by ``scripts/pin_table.py`` from its final
DEF:

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Direction
     - Edge
     - Layer
     - Offset (um)
   * - ``cmd_inst``
     - 32
     - input
     - west
     - M4, M6
     - 3.996 to 12.048
   * - ``cmd_ready``
     - 1
     - output
     - west
     - M4
     - 12.300
   * - ``cmd_rs1``
     - 64
     - input
     - west
     - M4, M6
     - 12.560 to 28.860
   * - ``cmd_rs2``
     - 64
     - input
     - west
     - M4, M6
     - 29.136 to 45.468
   * - ``cmd_tag``
     - 5
     - input
     - west
     - M4, M6
     - 45.712 to 46.736
   * - ``cmd_valid``
     - 1
     - input
     - west
     - M4
     - 47.004
   * - ``rst_n``
     - 1
     - input
     - west
     - M6
     - 47.824
   * - ``cfg_id``
     - 4
     - input
     - west
     - M4, M6
     - 48.208 to 50.220
   * - ``cfg_clk``
     - 1
     - input
     - west
     - M6
     - 49.040
   * - ``clk``
     - 1
     - input
     - west
     - M4
     - 49.404
   * - ``cfg_rst_n``
     - 1
     - input
     - west
     - M4
     - 50.604
   * - ``scan_en``
     - 1
     - input
     - west
     - M4
     - 50.988
   * - ``rsp_data``
     - 64
     - output
     - west
     - M4, M6
     - 51.804 to 87.952
   * - ``rsp_flags``
     - 5
     - output
     - west
     - M4, M6
     - 88.524 to 90.828
   * - ``rsp_ready``
     - 1
     - input
     - west
     - M6
     - 91.408
   * - ``rsp_tag``
     - 5
     - output
     - west
     - M4, M6
     - 91.932 to 94.236
   * - ``rsp_valid``
     - 1
     - output
     - west
     - M6
     - 94.800
   * - ``scan_in``
     - 8
     - input
     - south
     - M5
     - 3.036 to 139.404
   * - ``cfg_s_ack``
     - 1
     - output
     - south
     - M5
     - 4.044
   * - ``cfg_s_addr``
     - 16
     - input
     - south
     - M5
     - 4.236 to 7.116
   * - ``cfg_s_err``
     - 1
     - output
     - south
     - M5
     - 7.308
   * - ``cfg_s_rdata``
     - 32
     - output
     - south
     - M5
     - 7.500 to 13.452
   * - ``cfg_s_req``
     - 1
     - input
     - south
     - M5
     - 13.644
   * - ``cfg_s_wdata``
     - 32
     - input
     - south
     - M5
     - 13.836 to 19.788
   * - ``cfg_s_write``
     - 1
     - input
     - south
     - M5
     - 19.980
   * - ``scan_out``
     - 8
     - output
     - north
     - M5
     - 3.036 to 139.404
   * - ``cfg_n_ack``
     - 1
     - input
     - north
     - M5
     - 4.044
   * - ``cfg_n_addr``
     - 16
     - output
     - north
     - M5
     - 4.236 to 7.116
   * - ``cfg_n_err``
     - 1
     - input
     - north
     - M5
     - 7.308
   * - ``cfg_n_rdata``
     - 32
     - input
     - north
     - M5
     - 7.500 to 13.452
   * - ``cfg_n_req``
     - 1
     - output
     - north
     - M5
     - 13.644
   * - ``cfg_n_wdata``
     - 32
     - output
     - north
     - M5
     - 13.836 to 19.788
   * - ``cfg_n_write``
     - 1
     - output
     - north
     - M5
     - 19.980
   * - ``mem_req_addr``
     - 44
     - output
     - east
     - M4, M6
     - 3.996 to 13.840
   * - ``mem_req_ready``
     - 1
     - input
     - east
     - M4
     - 14.076
   * - ``mem_req_tag``
     - 4
     - output
     - east
     - M4, M6
     - 14.288 to 14.988
   * - ``mem_req_valid``
     - 1
     - output
     - east
     - M6
     - 15.248
   * - ``mem_req_wdata``
     - 128
     - output
     - east
     - M4, M6
     - 15.468 to 44.496
   * - ``mem_req_write``
     - 1
     - output
     - east
     - M4
     - 44.748
   * - ``mem_req_wstrb``
     - 16
     - output
     - east
     - M4, M6
     - 45.008 to 48.396
   * - ``mem_rsp_rdata``
     - 128
     - input
     - east
     - M4, M6
     - 50.412 to 92.816
   * - ``mem_rsp_ready``
     - 1
     - output
     - east
     - M4
     - 93.132
   * - ``mem_rsp_tag``
     - 4
     - input
     - east
     - M4, M6
     - 93.456 to 94.476
   * - ``mem_rsp_valid``
     - 1
     - input
     - east
     - M6
     - 94.800

Supply straps of the derivative:

- ``VDD``: 13 M7 straps, centres 8.020 to 137.620 um, pitch 10.800 um
- ``VSS``: 14 M7 straps, centres 2.620 to 143.020 um, pitch 10.800 um

Speed grade: saone_vpu-900
--------------------------

``saone_vpu-900`` is the same 1.1 RTL on the released footprint, closed with
``clk`` at 900 MHz, a period of 1,111 ps (README, Release 1.3). It starts at
56.11% of the released core, 0.11 points over the requirements' 56%, by
design, since the outline stays the released one. Its hand-off is written by
``make handoff-900`` into ``build/handoff_900`` with the same file names.

What the chip sees the same:

- function, the configuration registers and the ID, the reset rules, the
  memory port's rules and the interface specification;
- the footprint and every pin: the die, 161.190 x 107.460 um, and all 767
  pins with their layers, shapes and offsets, the scan pins of chains 1 to 7
  among them (``make check-pins-release-900`` against the released abstract:
  0 differences), with their north and south twins exact; the supply straps
  and the M8 feed points;
- the port budgets in ns (core ports 440 ps, memory port 625 ps,
  configuration chain 5 ns, scan ports 625 ps in ``func``), the modes, the
  uncertainty and derates, and the SRAMs' stated power.

What differs:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``saone_vpu``
     - ``saone_vpu-900``
   * - ``clk`` period
     - 1,250 ps
     - 1,111 ps
   * - constraints
     - ``clk`` 1,250 ps; reset and crossing bounds 1,250 ps
     - ``clk`` 1,111 ps; reset and crossing bounds 1,111 ps in both modes
       (the same files, ``FUNC_CLK_PERIOD_PS`` = 1111)
   * - setup slack at SS, hold slack at FF (sign-off)
     - +83.6 ps, +11.2 ps
     - +80.3 ps, +11.3 ps
   * - power in the sustained workload at SS
     - 20.9 mW
     - 21.8 mW
   * - static IR drop, worst rail, block alone
     - 0.46%
     - 0.48%
   * - ``clk`` insertion at SS, earliest / mean / latest (ps)
     - 244.3 / 251.4 / 276.7
     - 219.9 / 233.5 / 273.0
   * - ``clk`` insertion at FF, earliest / mean / latest (ps)
     - 134.9 / 142.1 / 159.3
     - 123.6 / 136.0 / 168.5
   * - ``cfg_clk`` insertion at SS and FF, mean (ps)
     - 83.2 and 46.5
     - 85.0 and 48.3
   * - Liberty models
     - the block's own
     - the grade's own, written and checked as the release's (within 0.5 ps
       of flat timing at each corner)

A chip whose cores run at 900 MHz takes the grade in all sixteen places, on
the same floorplan and the same column abutment; one at 800 MHz takes the
released block. A column may not mix the two: the pins would abut, but both
products are the same cell, ``saone_vpu``, in their LEF, Liberty and
netlist, and the grade is signed off at 1,111 ps only. The chip's clock tree
balances the grade on its own insertion (above, and in its Liberty models).

Power product: saone_vpu-lp
---------------------------

``saone_vpu-lp`` is the same 1.1 function on the released footprint with
38 more clock gates, which stop the SRAM clock pins and the lightly loaded
register groups in the cycles they do nothing (README, Release 1.4). It
starts at 55.11% of the released core, 0.89 points under the requirements'
56%, by design, since the outline stays the released one and its netlist is
smaller. Its hand-off is written by ``make handoff-lp`` into
``build/handoff_lp`` with the same file names.

What the chip sees the same:

- function, cycle behaviour at every port, the configuration registers and
  the ID, the reset rules, the memory port's rules and the interface
  specification;
- the footprint and every pin: the die, 161.190 x 107.460 um, and all 767
  pins with their layers, shapes and offsets, the scan pins of chains 1 to 7
  among them (``make check-pins-release-lp`` against the released abstract:
  0 differences), with their north and south twins exact; the supply straps
  and the M8 feed points;
- ``clk`` at 1,250 ps, the port budgets (core ports 440 ps, memory port
  625 ps, configuration chain 5 ns, scan ports 625 ps in ``func``), the
  modes, the uncertainty and derates, the SDC files, and the SRAMs' stated
  power.

What differs:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``saone_vpu``
     - ``saone_vpu-lp``
   * - power in the sustained workload at SS
     - 20.9 mW
     - 14.8 mW
   * - leakage at SS
     - 1.250 mW
     - 0.951 mW
   * - setup slack at SS, hold slack at FF (sign-off)
     - +83.6 ps, +11.2 ps
     - +35.1 ps, +6.0 ps
   * - ``clk`` insertion at SS, earliest / mean / latest (ps)
     - 244.3 / 251.4 / 276.7
     - 250.0 / 266.6 / 290.0
   * - ``clk`` insertion at FF, earliest / mean / latest (ps)
     - 134.9 / 142.1 / 159.3
     - 138.9 / 149.4 / 166.2
   * - ``cfg_clk`` insertion at SS and FF, mean (ps)
     - 83.2 and 46.5
     - 86.9 and 50.0
   * - Liberty models
     - the block's own
     - the product's own, written and checked as the release's (within
       1.0 ps of flat timing at each corner)

A column may mix the power product with the released block as far as the
footprint goes: the pins abut and the budgets are the same. Both are the
same cell, ``saone_vpu``, in their LEF, Liberty and netlist, though, so a
chip that takes both in one netlist must rename one of them, and its clock
tree must balance each on its own insertion (above, and in its Liberty
models). The simplest chip takes one product in all sixteen places. The
power figures rest on the SRAMs' typical-only models and their stated
1.5 mW each, about 10.9 of the 14.8 mW.

Layout revision 2: saone_vpu-r2
-------------------------------

``saone_vpu-r2`` is layout revision 2 of the released block. It adds
rounding toward -infinity and toward +infinity, made as an all-layer ECO on
the routed layout of release 1.1.1 (plan, Layout revision 2). Its hand-off
is written by ``make handoff-r2`` into ``build/handoff_r2`` with the same
file names.

Release 1.8 lays revision 2 out again on the same released database, with
the mended adder in its patch (plan, Layout revision 2, Mended adder). Its
views change with the layout: the Liberty models, netlist, SPEF, GDS and
the scan chains' lengths. The footprint, the pins, the budgets, the SDC, the
ID and the function stay those of release 1.5, and so does everything
below, but for back-to-back sums at the ends of the exponent range, which
now complete within 10 cycles. Earlier layouts stay buildable from the
commits of their releases.

What the chip sees the same:

- the footprint and every pin: the die, 161.190 x 107.460 um, and all 767
  pins with their layers, shapes and offsets, equal to the released abstract
  (``make check-pins-release-r2``), with their north and south twins exact;
  the supply straps and the M8 feed points;
- ``clk`` at 1,250 ps, the port budgets (core ports 440 ps, memory port
  625 ps, configuration chain 5 ns, scan ports 625 ps in ``func``), the
  modes, the uncertainty and derates, and the SDC files;
- the cycle behaviour at the ports in all four rounding modes, the reset rules
  and the memory port's rules.

What differs:

- The timing views. The Liberty models, the netlist, the SPEF and the LEF
  and GDS are the product's own, written from its final layout and checked
  as the release's. The new registers sit on existing leaves of the clock
  trees, so the chip balances the product on the insertion that its own
  models give.
- ID bits 11:8 read 2, so an instance reads 0x5650_020N.
- RMODE bit 2 is bit 1 of the rounding mode, and RMODE reads back bits 2:0.
  The modes are numbered as the RISC-V ``frm`` field: 0 to nearest even,
  1 toward zero, 2 toward -infinity, 3 toward +infinity (interface
  specification, Rounding). A core reset clears bit 2 with the rest of the
  mode. Software that writes bit 2 as it reads it on revision 1 (0) gets
  release 1.1's function.
- The scan chains. The 57 new flops are ``clk`` flops and join chains 1 to
  7, so those chains differ from release 1.1.1's 1,455 flops. The scan
  test's trace of the final netlist gives each chain's length. Chain 0 is
  unchanged.

A column may mix revisions. The configuration chain and every pin are the
same, and each instance answers a read of its ID with its own revision, so
boot code can tell the instances apart. A revision 1 instance reads RMODE
bit 2 as zero and ignores it on writes, so modes 2 and 3 written to it round
to nearest even and toward zero. Software should check the revision, or read
RMODE back, before it relies on a directed mode. The tester must take each
instance's chain lengths. Both products are the same cell, ``saone_vpu``, in
their LEF, Liberty and netlist, so a chip that takes both in one netlist must
rename one of them.
