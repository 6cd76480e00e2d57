r05: byte enables, M5 shields over the SRAM pins, whole sign-off
================================================================

The store path gained ``mem_req_wstrb`` (review case R23). Synthesis gave
50,503 cells, 194 more than before, nearly all in the load-store unit's
request and skid registers, and the starting utilization rose from 0.5610
to 0.5625 on the frozen outline.

The first route of this netlist ended with 45 router markers after five
rounds, all at the pin edges of the register-file SRAMs::

  12 Lef58EolKeepOut on M5, 7 Metal Spacing on M4, 6 Lef58SpacingEndOfLine on M4,
  6 Short on M4, 3 Cut Spacing on V4, 3 Cut Spacing on V5, 3 Short on M6, ...

The shorts were signal M4 against the SRAMs' own VDD and VSS bars, for
example on the net from ``rdata_out[40]`` of copy A, bank 0::

  + ROUTED M4 ( 106956 27420 ) RECT ( 11 -12 48 12 )
  NEW M4 ( 106956 27420 ) VIA45

The router had taken the M5 track at x = 106.956 um, which lies over the
macro 0.036 um inside its west edge, and padded the M4 under the via east to
107.004 um, into the supply bar that starts 0.048 um inside the edge. The
abstract obstructs M1 to M4 only, so M5 over the pin strip looks free. The
r04 alignment (pins midway between M5 tracks) had only made this unlikely
for the earlier netlist.

The floorplan now puts an M5 obstruction over the first 0.1 um of each
SRAM's pin edge, which covers both M5 tracks there, and the final stage
removes it before writing the DEF and the views.

.. list-table::
   :header-rows: 1

   * - Figure
     - without shields
     - with shields
   * - router markers after detailed route
     - 45
     - 0
   * - setup WNS, func, flow extraction at SS
     - +121.3 ps
     - +136.2 ps
   * - hold WNS, flow extraction
     - +5.8 ps
     - +10.1 ps

The whole sign-off run on commit 48de371 then passed every check
(``SIGNOFF PASS``, 28 checks, five not applicable). Its figures are in
``runs/signoff.csv``. Excerpts::

  PASS  slack        36 of 36 items passed
    setup/func/SS  0.15492 ns, u_lsu/ess[4]$_DFFE_PP_/QN to u_lsu/store_over$_DFFE_PP_/D
    hold/func/FF   0.00685 ns, cfg_s_wdata[21] to u_config/req_wdata[21]$_DFF_P_/D
  PASS  routing      0 violations, 0 shorts, 0 of 61158 signal nets open
  PASS  drc          drc_violations 0 (19,499 stock markers not judged)
  PASS  ir           0.53143 % (at most 2), 3.35 mV at u_regfile/g_copy[0].g_bank[0].u_sram.u_macro
  PASS  mutants      90 % (at least 85), 27 of 30 caught; control 20 of 20

Three mutants survived. Each was then run against the unmutated design
with the same seeds, port by port and cycle by cycle, and none changes a
transfer at the ports:

- ``u_regfile.forward_data[54]`` stuck at 1. The forwarding register is read
  only when a granted read and a granted write meet on one bank and address
  in the same cycle. The scoreboard keeps commands apart until a unit's
  last write and last read are granted, and no unit writes a register in
  place before its last read of it (the adder's round pass starts only on a
  full buffer, the multiplier fetches every operand chunk first, and the
  divider's one write follows its last fetch). No such collision was seen
  after the first reset in any run; the closest read and write of one
  address were 3 cycles apart.
- ``u_multiplier.op_push`` stuck at 1 where ``op_cur`` loads while the queue
  is empty. ``op_cur`` then loads zeros while ``op_cur_valid`` is 0, and
  every use of it passes through ``m0_fire``, which requires
  ``op_cur_valid``.
- ``!rst_n`` stuck at 0 in the load-store unit's clock-gate enable. The
  first reset edge sets the state to the marker state, which opens the gate
  from the second edge on, so only an idle unit misses one edge. The only
  difference at the ports is the request payload for that one cycle, while
  ``mem_req_valid`` is low and carries no meaning. The reset_core run now
  resets the core in every state of the unit, and the four-state reset
  simulation passes with and without the mutant.

The ordering and reset_core runs gained in-place commands and a core reset
in each cycle of a load and a store, which reach these cases as closely as
the design allows.

The project's own checks on the same layout (``make checks``) all passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clk`` insertion and skew, all 10,305 sinks, SS
     - 200.4 to 275.1 ps, skew 74.7 ps
   * - ``clk`` insertion and skew, FF
     - 114.0 to 157.3 ps, skew 43.3 ps
   * - ``cfg_clk`` insertion and skew, SS and FF
     - 87.7 and 2.2 ps, 50.9 and 2.5 ps
   * - north and south pin twins
     - 92 pairs
   * - SLVT share
     - 1.98% (1,160 of 58,597)
   * - Liberty against flat timing, SS, TT, FF
     - 0.7, 0.4 and 0.4 ps over 1,408 port checks
   * - scan shift, eight chains
     - 132 and 1,470 or 1,471 flops, all pass
   * - four-state reset of the netlist
     - pass
