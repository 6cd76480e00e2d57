Integration notes
=================

These notes are for the chip team that places Saone-VPU beside each core.
The macro views are built by ``make views`` and listed at the end.

Placement and abutment
----------------------

The macro faces its core on the west edge and its L2 slice on the east edge.
The configuration chain and the scan chains run from the south edge to the
north edge, and every north pin lies at the x offset and on the layer (M5) of
its south twin. Instances of one column are stacked with no gap and no
mirroring, so each instance's north pins touch the south pins of the one
above.

The block uses M1 to M7. Its supply pins are the M7 straps (``VDD`` and
``VSS``). The chip's M8 straps must cross them every 10.8 um for each rail,
which is the feed that the block's IR-drop analysis assumes. The block's
own static drop is held to 2% of the supply at SS, so the chip's grid has to
keep its own share within the chip's total budget, since the two add.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 800 MHz, from the core's clock. It must run whenever ``rst_n`` is high.
   * - ``cfg_clk``
     - 100 MHz, common to the column, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, asynchronous, active low, held for at least three
       ``clk`` cycles
   * - ``cfg_rst_n``
     - configuration reset, asynchronous, active low, held for at least
       three ``cfg_clk`` cycles
   * - ``scan_en``
     - 0 in functional operation

The clock insertion delay of ``clk`` is at most 350 ps and the skew within
80 ps over every sink, SRAM clock pins included, so the chip's tree can
balance all 16 instances with their cores. The measured values are in the
README and the Liberty models.

Configuration column
--------------------

- Tie ``cfg_id[3:0]`` of each instance to a number unique in its column.
  Address bits 15:12 of a configuration access select the instance.
- At the top of each column connect ``cfg_n_req`` to ``cfg_n_ack``, tie
  ``cfg_n_err`` high and ``cfg_n_rdata`` low. An access that no instance
  claims then completes with an error. A constant acknowledge would never
  return low and would stop the column.
- Assert ``cfg_rst_n`` on a whole column and its master together. An access
  cut by that reset then takes effect once or not at all. Resetting one
  instance alone can replay an access that another instance has already
  performed.
- An access to an instance whose core is in reset completes with an error,
  so boot code can configure the column in any order.

Memory port
-----------

The L2 slice must answer every request exactly once and in request order,
and a read must see every earlier write. After each core reset the unit
first sends a read of word 0 with tag 15 and ignores all responses until
that one. The L2 slice must therefore keep answering requests across a
core reset. Because every marker looks the same, the chip must not, twice in
a row, assert a core reset less than one L2 round trip after the previous
reset was released. Two resets at any distance are safe.

Writes carry byte enables (``mem_req_wstrb``), and the L2 slice must write
only the enabled bytes. A store rewrites the bits around the value in its
two end bytes from the copy it read first, so software must keep other
writers away from a byte that a stored value covers only in part until the
store has completed. Bytes that the value does not touch can be written by
anyone at any time.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - GDS
     - ``make gds``
   * - LEF abstract
     - ``make views``
   * - Liberty at SS, TT and FF
     - ``make views``
   * - gate-level netlist, SPEF, SDC by mode
     - ``make final``
   * - C reference model
     - ``model/``

``make handoff`` collects all of them, with this note and the interface
specification, in ``build/handoff`` with a list of checksums.

Every timing figure that involves an SRAM rests on the macros' typical-only
model with a 10% derate, so it is an estimate.
