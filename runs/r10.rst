r10: SRAM clock feeds and skew
==============================

The plan aims at 60 ps of skew at SS over every sink, SRAM clock pins
included. At B = 32 the tree read 75.7 ps (r07), and at B = 16 before this
change 54.5 ps. In both, the two ends were SRAM clock pins::

  clk        ss       10161      217.1      271.5     54.5  PASS
    earliest u_lsu/g_stage[0].u_sram.u_macro/rclk, latest u_regfile/g_copy[1].g_bank[1].u_sram.u_macro/wclk

The flops alone spanned 23.0 ps (227.4 to 250.3). The gated branches were
not the cause, since the clock-gate groups' mean arrivals lay within about
11 ps of each other.

Each SRAM clock pin loads 25 fF (the SRAM library counts in pF), about as
much as fifty flop clock pins, and the clock-tree stage hung both pins of an
SRAM on one buffer of leaf size. That stage took 64 ps, where a leaf buffer
on the same clock-gate output took 42::

  u_regfile/clkbuf_sram21075        BUFx12  in 200.3 out 264.3 fanout 2   -> wclk 271.5
  clkbuf_leaf_16_u_regfile__0649_   BUFx6f  in 199.4 out 241.7 fanout 24  -> read_data_q[155] 244.9

The register-file SRAMs can only be fed from their clock gate's output, so
all four came 25 to 30 ps late. The first staging SRAM set the earliest
arrival, because its aim was read before any parasitics were estimated on
the new tree (128.1 ps, against 248.4 ps once estimated), so it took the
clock-gate output itself. The feeds tried were also only the parents and
grandparents of the nearest leaves.

Each SRAM clock pin now gets a buffer of its own. Every buffered net of the
SRAM's branch above the leaves is tried as the feed, beside the SRAM and
beside the feed's driver, with each of BUFx8, BUFx12, BUFx16f and BUFx24,
and the aim (the mean arrival at the registers of the six nearest leaves)
is read with estimated parasitics in every try, since the new buffers load
the feed. A try with more than 50 ps of slew at the pins is refused, and the
stage stops if none passes (seen with the bound set to 10 ps). Every SRAM
took BUFx16f, and all six now arrive within 2 to 11 ps of their neighbours.

.. list-table::
   :header-rows: 1

   * - Figure (B = 16, final stage)
     - before
     - after
   * - ``clk`` at SS: earliest, latest, skew (ps)
     - 217.1, 271.5, 54.5
     - 221.6, 253.9, 32.3
   * - ``clk`` at FF: earliest, latest, skew (ps)
     - 119.1, 154.8, 35.6
     - 124.1, 147.1, 22.9
   * - ``clk`` buffers (tree and SRAM feeds)
     - 555
     - 561
   * - hold buffers
     - 3,856
     - 3,955
   * - setup WNS at SS, func (ps)
     - +114.9
     - +36.4
   * - hold WNS at FF, func (ps)
     - +10.0
     - +10.5

Both columns used the hold margins from before r09 (15 and 20 ps). What now limits
the skew is the builder's own spread over the flops, 28.4 ps, and the
register-file bank whose only feed is its clock gate's output (253.9 ps
against its neighbours' 243.5).

The setup figure fell because the route stage's repair ran differently, not
because of the SRAMs: the worst path is inside the multiplier
(``u_multiplier/r_zeros[4]`` to ``u_multiplier/r_pos[8]``), on one branch,
and paths into and out of the SRAMs keep at least 142.7 ps. In the run
before, the route stage started at +38.6 ps and its repair resized 541
cells to +111.9; in this run it started at +29.2 ps and took its repair
back. One run each was made, so the difference is not shown to be run to
run noise.
