Design review
=============

Each finding of the plan's review below was worked as a concrete case and
fixed in the plan before the RTL was written; D1 to D4 review the plan of the
derivative ``saone_vpu-dense`` before its layout, S1 to S5 the plan of
the speed grade ``saone_vpu-900`` against its budgets and mode changes, and
P1 to P5 the plan of the power product ``saone_vpu-lp`` at its limits, errors
and mode changes and against its budgets. E1 to E8 review layout revision 2,
``saone_vpu-r2``, across ordinary operation, limits and mode changes, and
against its budgets, and L1 to L5 its second layout, with the patch at its
rectification points. The last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two back-to-back 512 x 512-bit multiplies at B = 32 completed about
       150 cycles apart, because the last columns drained through M4 and the
       round pass used the 32-bit adder.
     - blocks a target
     - The accumulator's last columns move to the product buffer in one
       step, a separate 64-bit round stage works from a double-buffered
       product buffer, and operand entries are refilled after their last use.
     - workload run, figure ``bench_mul512_cycles``, which the testbench
       holds to 8 x ceil(512/B) (256 at B = 16, the goal's bound)
   * - R2
     - A multiply issued inside a stream of additions took 12 to 20 cycles
       to copy its operands, or stole cycles from the additions, because the
       adder read two chunks of each copy every cycle.
     - costs throughput
     - The smaller operand is read through a sliding window, one chunk per
       cycle, and read ports are arbitrated with the adder first.
     - workload run, mixed part (a multiply every 32 additions, so the
       multiplier is busy but holds none back at issue): additions still
       complete within 10 cycles; arith run, a multiply beside each run
       of far additions
   * - R3
     - 1/3 at p = 512 came out one unit off near a rounding boundary, because
       the reciprocal and quotient need p + 2 = 514 bits and the buffers
       held eight chunks.
     - wrong results
     - Nine-chunk buffers, b and a reloaded from the register file, and a
       derived error bound and cycle count in the specification.
     - divide run: divisions at p = 1, 64, 511 and 512 whose quotients
       are exact, halfway, and one unit either side of halfway
   * - R4
     - A rounding-mode write landing between the round passes of a multiply
       and a later add gave the add the old mode and the multiply the new
       one. A flag cleared in the cycle it was raised was lost.
     - wrong results
     - Commands latch rounding mode and precision at issue, and a flag set
       in the cycle of its clear stays set. The interface specification
       states both rules.
     - ordering run: configuration writes with commands in flight, and
       flag clears checked against every possible landing cycle. The
       same-cycle rule itself cannot be seen at the ports, because a lost
       flag looks like a clear that landed one cycle later.
   * - R5
     - In ``div; mul; add x20`` the multiply waits for the divider and the
       additions wait behind it although the adder is idle.
     - costs throughput
     - Kept for area. In-order issue is stated in the specification, so
       software can plan for it.
     - ordering run: the documented completion order of that sequence
   * - R6
     - A finished multiply waiting for write-back with its clock gate
       closed survived a core reset, and produced a stale write and
       response. From an X start the gate's latch held X.
     - wrong results
     - Every gate enable includes its domain's synchronized reset, and the
       synchronizers sit on the ungated clock.
     - reset_core run (core reset while a multiply result waits), four-state
       reset simulation of the netlist
   * - R7
     - The memory tag's generation bit started at X and aliased after two
       resets, so a third epoch took the first epoch's load data.
     - wrong results
     - After each core reset the load-store unit sends a marker read with
       tag 15, waits for it, drops every response before it and always
       drops tag 15. The load-store unit's tests later showed that a third
       reset within two round trips defeats the rule, because all markers
       look alike. The limit is stated in the interface specification and
       the integration notes.
     - reset_core run (two core resets within one memory round trip with loads
       outstanding), four-state reset simulation
   * - R8
     - A configuration access to an instance whose core was held in reset
       waited forever and blocked every other instance of the column.
     - deadlock
     - A copy of the core reset synchronized into ``cfg_clk`` makes the
       chain side refuse such an access with ``cfg_s_err``. ``clk`` must run
       whenever ``rst_n`` is high.
     - reset_core run: claimed access with ``rst_n`` low (error, nothing
       written) and a forwarded access (completes)
   * - R9
     - A configuration reset of one instance while another acknowledged a
       write-one-to-clear replayed the access and wiped a flag raised in
       between.
     - wrong results
     - The chip resets a whole column and its master together, so a cut
       access takes effect once or not at all. The integration notes say so.
     - reset_cfg run: ``cfg_rst_n`` in the middle of a flag clear with a flag
       raised inside the window
   * - R10
     - A read of PREC while a core reset restored its default gave a value
       that no register held.
     - wrong results
     - The ``clk`` side loads a read-data holding register as it raises the
       acknowledge, and the core reset does not clear it.
     - reset_read run: core reset at every offset across a configuration read,
       accepting only the old value or an error
   * - R11
     - RVT scan flops left about 930 ps per stage, and a seven-level RVT
       clock tree reached about 380 ps of insertion.
     - blocks a target
     - LVT is the first threshold flavor, for flops, clock buffers and hold
       buffers.
     - first placed timing report and the clock insertion figure at SS
   * - R12
     - About 1,780 um2 of multiplier cells in a half-height band started at
       69% density, against a block mean near 50%.
     - costs margin
     - The multiplier gets a full-height band, and bands are sized from a
       table of cell area per unit at the first synthesis.
     - density by region at the first placement and the congestion map at
       global route, in the run records
   * - R13
     - IR drop judged at TT read 1.7% where SS, with about seven times the
       leakage, reads about 2.1%.
     - target held too loosely
     - Power and IR drop are judged at SS.
     - sign-off's ``ir`` check with the SS corner
   * - R14
     - A constant tie of ``cfg_n_ack`` at the top of a column can never
       return low, so an unclaimed request never completes.
     - deadlock at integration
     - The chip connects ``cfg_n_req`` to ``cfg_n_ack`` at the top instance
       and ties ``cfg_n_err`` high.
     - config run with that termination: an unclaimed request completes
       with an error
   * - R15
     - ``cfg_id`` into a ``clk`` register leaves no room for a one-period
       crossing bound after its 5 ns input delay.
     - blocks sign-off timing
     - The ID register is answered by the ``cfg_clk`` side.
     - sign-off's timing and crossing checks
   * - R16
     - The cell limit of 96,000 is twice the planned 48,000.
     - none
     - Kept. The limit is a ceiling for synthesis, whose settings alone move
       the count by half. ``MUL_B_WIDTH`` and the die-area target hold the
       planned size.
     - cell count of every run in ``runs/``
   * - R17
     - Sign-off's clock figures count only flops, while the targets cover
       every sink, SRAM clock pins included.
     - none
     - Kept. A script of the project measures insertion and skew over all
       sinks at SS and FF.
     - ``make checks`` (clock script), part of ``make signoff``

Review of the changed plan
--------------------------

The floorplan, scan slicing, marker limit, divider derivation and
configuration windows changed after the RTL was written, and were reviewed
again in the same way, from the requirements and the documents alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R18
     - The plan said the quotient chosen by the remainder's sign is
       multiplied by 1 - 2^(-64 nc) for a negative remainder. Applied to q0,
       that rounds 1.5625/1 at p = 1 to 1.0 instead of 2.0.
     - wrong results (in the text)
     - The text was wrong, not the design: q1 = q0 + g is always the value
       multiplied, which the plan now says. The three failing cases of the
       review (p = 1 and 11, both modes) are to be added to the divide run.
     - divide run
   * - R19
     - "No three resets within two round trips" allows a failure when each
       reset is held for a long time: the hazard depends on the time from
       each release to the next reset, not on the total span.
     - wrong results (limit misstated)
     - The limit now reads: never twice in a row a core reset less than one
       L2 round trip after the previous release.
     - reset_core run (two resets in one round trip); the stated limit is
       not exercised beyond that
   * - R20
     - The band-density text gave 0.61 for every band and an area table that
       did not add up to the scan-swapped total.
     - costs margin (reopens R12)
     - The table now gives the scan-swapped areas that sum to 7,983 um2, and
       the text the measured densities (block 0.578, multiplier 0.546). After
       the second placement pass every band is near 0.61, so R12 is judged
       by the multiplier's congestion at global route.
     - congestion at global route, in the run records
   * - R21
     - With the rounded x positions of the text, the SRAM channels looked
       9.6 um wide, under the 10 um rule.
     - none
     - The placed columns keep channels of at least 10 um (copy B to
       staging 10.0 um, staging to the east core edge 10.0 um); columns move
       only west when they are aligned to the M5 tracks.
     - ``make check-floorplan``
   * - R22
     - An access claimed in the first cfg_clk cycles after rst_n falls was
       not covered by the specification: an ID read is answered, and a
       write's outcome was unstated.
     - wrong results (in the specification)
     - The specification now gives the window after the falling edge (up to
       four cfg_clk cycles) and states that a write meeting a core reset
       lands before it or ends with an error, never after it.
     - reset_read run (core reset at every offset across an access)

Review of the plan's memory, adder and reset rules
--------------------------------------------------

A later reading of the plan and the requirements gave four more cases. Each
was turned into a test and run on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R23
     - A store read its end words, merged the value and wrote back all 128
       bits, since the port had no byte enables. Another master writing other
       bytes of such a word between the read and the write lost its data.
     - wrong results (shared memory)
     - Fixed. Writes carry ``mem_req_wstrb`` with exactly the bytes that hold
       value bits. Only an end byte that the value covers in part is written
       from the copy read first, so it must have a single writer during the
       store, which the specification and the integration notes state.
     - loadstore run (249 stores whose end words are rewritten by another
       master between the unit's read and write); every write's enables are
       checked in every run
   * - R24
     - The plan described both a generation bit in the memory tag and the
       marker read. Built together, requests after a reset would use tags 8
       to 15 and the dropped tag-15 answer would hang a load. A generation bit
       alone aliases after two resets and must survive a reset.
     - deadlock (in the plan)
     - No design change. Only the marker scheme of R7 was built: tags 0 to 7
       for requests, tag 15 for the marker, no flop kept across a reset. The
       specification gives only this scheme.
     - reset_core run (more than eight requests after a reset, double resets
       inside one round trip with loads in flight); the L2 slice model fails
       any request but the marker with a tag above 7
   * - R25
     - A like-signed addition whose exponents differ by 448 bits needs the
       smaller operand's top chunk first. Reading its chunks lowest first
       would take about 16 cycles, against 10 in the throughput table, and a
       workload of close exponents hides it.
     - costs throughput
     - No design change. The adder starts its window at the chunk offset and
       reads the chunks that feed only the sticky bit in the free read slots
       after the sum. The specification now says the table holds whatever the
       exponents.
     - arith run (32 back-to-back additions at each of 23 exponent
       differences from 64 to 1,000,000 bits, 9.0 cycles at each, fails
       above 10)
   * - R26
     - A core reset shorter than the synchronizer into ``cfg_clk`` could let
       the ``clk`` side perform a write that the ``cfg_clk`` side then
       refused with ``cfg_s_err``, so the register held the new value after a
       reported refusal.
     - wrong results
     - No design change. The ``clk`` side leaves every core reset blocked and
       takes no crossing request until the ``cfg_clk`` side has seen the
       block and withdrawn its request. The specification now says this holds
       for a pulse of any length.
     - reset_read run (180 core resets of 4 to 16 ``clk`` cycles swept
       against PREC and RMODE writes claimed before, during and after them)

Release 1.1
-----------

Release 1.1 adds the layout revision to ID and HALT to RMODE. The 1.0
testbench was run on the changed RTL before its cases were written again from
the reference model. The release also answers a finding on the 1.0 hand-off
views.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R27
     - RMODE bit 1 was ignored in release 1.0, so code may write it as one.
       The 1.0 configuration case writes 0xFFFFFFFE and then 3 to RMODE, and
       on the 1.1 RTL its later CMDCNT read gave 0xDEADBF89 against
       0xDEADBF9B, because HALT had stopped the count. Its ID reads gave
       0x5650_0103 against 0x5650_0003.
     - wrong results (release 1.0 software)
     - No design change. The specification defines RMODE bit 1 as HALT and
       ID bits 11:8 as the layout revision, so software can tell the
       releases apart. The integration notes say that such code stops the
       counters. The reference model holds HALT, and every case was written
       again from it.
     - halt run: ID at ``cfg_id`` 3, 0, 9, 15 and 6 beside a second 1.1
       instance, both counters read exactly while halted across responses,
       multiplies, divisions and a held response port, counter writes while
       halted, CMDCNT exact and MULCNT within one cycle of the division table
       after HALT clears, HALT kept by a configuration reset and cleared by
       a core reset, each RMODE value with its rounding checked; config run
   * - R28
     - The 1.0 hand-off SDC named one reference register for each clock,
       chosen with SS and FF loaded in one session, while sign-off chooses
       one at each corner alone. Read at SS with sign-off's extraction, the
       1.0 ``func`` file gave port slacks 0.789 ps (setup) and 1.885 ps
       (hold) from sign-off's, and 0.659 ps (hold) at TT; the router's own
       timer put the difference at up to 10.7 ps.
     - wrong port budgets at chip level
     - One file for each mode and corner, written with only that corner
       loaded, on sign-off's extraction and in the timer sign-off runs, so
       each names sign-off's register. The hand-off adds sign-off's
       extraction.
     - ``make check-handoff-sdc``: every port path of sign-off's report timed
       again from each of the six files, 0.001 ps at most (r15, r16)
   * - R29
     - The 1.1 Liberty models were written on the flow's own extraction and
       checked against flat timing on that same extraction, while sign-off
       times the layout on its own. On sign-off's extraction the 1.1 models
       miss flat timing by up to 17.3 ps at SS and 10.8 ps at TT, both at
       ``cfg_s_err``'s clock-to-output. The router's timer also takes the
       inputs of a gate as switching together, which sign-off's timer does
       not: on sign-off's extraction a model written that way missed flat
       timing by 13.4 ps (``cmd_tag[1]`` hold, SS).
     - wrong port timing at chip level
     - Models written on sign-off's extraction at each corner, with the
       gates timed as sign-off times them, and checked arc by arc against
       flat timing in sign-off's timer on that extraction. The hand-off
       carries sign-off's extraction only.
     - ``make check-views`` on sign-off's extraction, seen failing on the
       release 1.1 models (r17); the release 1.1.1 run (r18)
   * - D1
     - The derivative starts at 66.5%, not at the requirements' 56%, and
       the floorplan check held every layout to 56%, so it would fail that
       check or read as an eased target.
     - a requirement, stated plainly
     - ``saone_vpu`` keeps the 56% outline and its check. The derivative's
       floorplan check holds its own outline (358 rows by 2,685 sites), its
       die-area goal and 1.5:1; the README, the plan and the integration
       notes say that it departs from the 56% start by design.
     - ``make check-floorplan`` and ``make check-floorplan-dense`` in the
       release record (r22); README, Release 1.2
   * - D2
     - Density budgeted on starting utilization, which counts the SRAMs as
       full: the derivative's free rows start near 0.70 and end near 0.77,
       against 0.57 and 0.63 in the release, whose worst congestion was in
       front of copy A's pins.
     - costs the routability of the outline
     - Budget on free-row density by band at each stage. Halos cut to the
       tracks counted on the release's layout (3 um pin keep-out, 1 um
       elsewhere, 829 um2 of rows won), and global placement capped at 85%
       on the multiplier and the 10 um in front of copy A.
     - free-row density by band and the congestion map per layer at global
       route for each try (r20, ``make global-route-dense``); the plan's
       table
   * - D3
     - The stated outline (145.4 x 96.9 um core) gave a 14,724.3 um2 die,
       over the 14,723 um2 goal, and 96.9 um is 358.9 rows.
     - blocks the goal
     - 358 rows by 2,685 sites: a 144.990 x 96.660 um core and a
       148.230 x 98.820 um die, 14,648 um2 (84.6%); one row more is over
       the goal (plan, Derivative).
     - sign-off's ``die_area_um2`` goal in ``signoff/saone_vpu_dense.toml``
       and the derivative's floorplan check (r21, r22)
   * - D4
     - An outline over the goal could only end SIGNOFF OPEN, and if
       ``make signoff`` built the derivative too the released block's run
       would lose its SIGNOFF PASS.
     - release
     - The derivative has its own targets (``make TARGET-dense``), build
       folder (``build/dense``) and configuration; the released block's
       stages and patch stay byte for byte (``make check-base``). Had the
       outline missed, its run would have ended SIGNOFF OPEN with a pending
       row giving the best die area and its cause. The first outline met
       the goal (r20).
     - ``make signoff`` and ``make signoff-dense`` run apart in the release
       record (r22)
   * - S1
     - With the released design description, sign-off runs the bench and the
       power workload at ``clk``'s 1.25 ns; its power check wants the SDC's
       period within 1%, so 1.111 ns fails it, IR drop is judged at 800 MHz
       activity, and ``target_ns`` 1.25 accepts any period up to 1.25 ns. A
       period written as 1,000/0.9 ps reads 1.11111 ns, over a goal of 1.111.
     - blocks a target
     - The grade has its own description, ``design_900.json`` (the same
       sources and bench, ``clk`` ``period_ns`` and ``target_ns`` 1.111),
       named by ``design =``; the period is exactly 1,111 ps in the
       description, the constraints' variable and the goal.
     - the grade's whole sign-off run (r24): ``bench``, ``power`` (the
       workload runs ``clk`` at 1.112 ns, the simulator's half period rounded
       to whole ps, against the SDC's 1.111 ns) and ``ir`` at the grade's
       clock; goal ``period_ns`` at most 1.111
   * - S2
     - The scan stitch puts ``scan_in[i]`` and ``scan_out[i]`` of chains 1
       to 7 over the median x of each chain's flops, so a new synthesis and
       placement moves them, 14 of 767 pins leave the released offsets, and
       a chip's column no longer connects.
     - blocks the drop-in footprint
     - The 14 pins are fixed at the released abstract's offsets
       (``scan_pin_x``) and each chain's slice of equal flop count is
       stitched to its pin. All 767 pins are compared with the released
       abstract at placement (CI) and at sign-off. Cutting the chains at the
       midpoints between the pins (try 1) left them 32% apart in length,
       which the floorplan check failed; equal slices fixed it (try 2).
     - ``make check-pins-placed-900`` and ``check-pins-release`` (767 pins,
       0 differences; seen failing on a pin moved by one track, r24);
       ``make check-pins-900``; ``check-floorplan`` chain lengths (r23)
   * - S3
     - The core stays 16,632.1 um2 and the floorplan check held 56% within
       0.5 points, which leaves about 1% of cell growth; a synthesis for a
       1,071 ps stage that grew the cells by 3% would start at 57.4% and
       fail.
     - a requirement, stated plainly
     - The outline is the released one; the grade's start is reported and,
       above 56%, stated as a departure by design; the synthesized cell area
       grows by at most 5%, and free-row density is budgeted per band after
       the flow's additions. The grade starts at 56.11% (+0.15% cell area).
     - the grade's floorplan check (outline, 1.5:1, start reported); free-row
       density by band at global route (r23) and the cell-growth table by
       class (r24)
   * - S4
     - Reset and crossing bounds of 1,250 ps (one ``clk`` period) and the
       scan ports' 625 ps (half the period) written from the 800 MHz clock:
       if only the clock follows the period the bounds and their reasons are
       wrong, and if everything follows the mode's period the shift bounds
       become 10 ns and the scan ports' 555.5 ps fall under the
       configuration's 0.625 ns entry.
     - wrong constraints in both modes
     - Two variables in the same SDC files: the mode's ``clk`` period and
       the functional period. Resets and crossings bounded by the functional
       period in both modes; the scan ports keep 625 ps in ``func`` as the
       memory port's budget; the flow and the hand-off SDC read the same
       variable. The released products read no variable and rebuilt byte for
       byte.
     - sign-off's ``sdc``, ``constrained`` and ``crossings`` checks in both
       modes on the grade (r24); ``make check-base``, the patched DEF and the
       derivative's DEF unchanged (r24, r25)
   * - S5
     - The SRAM paths' expected margin at 1.111 ns came from an early layout
       read by the flow's own extraction, which read setup up to 24.8 ps from
       sign-off's, so the class might start about 20 ps short with no lever
       planned.
     - could block setup
     - The first timing of the released layout at 1.111 ns reads the SRAM
       paths on sign-off's extraction as a class of their own; if short,
       threshold and placement act on their cones. They started at +14.3 ps
       (read data) and +31.3 ps (address), so no lever was needed.
     - the first sort of failing endpoints by class (r23); the grade's
       sign-off slack at SS (r24)
   * - P1
     - ``hold_rdata`` (32 flops, no reset, loads on an access) gated by
       ``access | !rst_n`` with its hold multiplexer removed: a read loads
       it and raises the acknowledge, a core reset falls before the
       ``cfg_clk`` side samples it, the gate opens in the reset and the flops
       take the reset cycle's value, so the read returns 0 with no error.
     - wrong data at a port
     - A gate opens on the reset only over registers with a synchronous
       reset (``cmdcnt``); a group without one (``hold_rdata``, the
       sequencer's two skid registers) is gated by its load condition
       alone.
     - the locked testbench's configuration read across a core reset
       (``reset_read``) and four-state reset test on the product (r28); the
       configuration unit's gating proof from every start state, no reset
       assumed (r28); the assertions on ``hold_rdata``
   * - P2
     - The clock-gate wrapper is an ICGx1; into an SRAM clock pin (about
       23 fF) it takes 128 to 140 ps at SS with 268 to 272 ps of slew, and
       the clock tree stage, which disconnects the SRAM pins before the tree,
       would leave a gate whose only load is a macro unbuffered, about
       100 ps after its neighbours.
     - skew over 80 ps
     - Each gate drives its pin through the release's BUFx16f; the SRAM
       clock step places gate and buffer beside the macro and feeds both
       gates of a macro from the branch net that brings the pins nearest
       the mean arrival of their neighbours (``sram_pin_gates``, the
       product's setting only).
     - the product's clock check on sign-off's extraction: 269.8 ps latest
       and 46.2 ps skew at SS, 154.5 ps and 29.6 ps at FF over 10,198 sinks
       with the SRAM pins (r28); the released products' final DEFs byte for
       byte (r29)
   * - P3
     - The testbench is locked, so no check can be added to it, and
       sign-off's equivalence compares the macros at their pins, where a
       gated ``rclk`` or ``wclk`` differs from 1.1's in every cycle the
       macro idles.
     - no check of the new gates
     - Each gated unit is proved against the same unit with the define off,
       with the SRAM models read as logic so that a skipped edge with both
       enables low is no change (``make equiv-gating-lp``): all five units
       equivalent at every output from every start state, with ``scan_en``
       at 0. The register-by-register form is undecided, because the
       equivalence tool pairs no register with a gate latch that only one
       side has; RTL assertions on every gated group (each operand entry,
       product slot and tail, skid register, ``cmdcnt`` and ``hold_rdata``:
       loads where its hold multiplexer loaded, holds otherwise) stand for
       it, with each loop's conditions written with the loop's index, and
       run in every run of the locked testbench in both simulators.
     - ``make equiv-gating-lp`` (r28; seen failing on four broken gates);
       the assertions in sign-off's bench and ``make bench-sim-lp``, and
       ``make assert-faults-lp``: nine faulty gates, among them a slot gate
       opened by the other slot's enable, each stopped by an assertion in
       both simulators (r30); ``equiv`` of the final netlist against its own
       RTL in sign-off
   * - P4
     - The power budget counted the SRAMs' leakage, 6 x 128.9 uW, as clock
       energy that could be saved.
     - wrong budget
     - The plan counts the SRAM leakage as fixed, so the design controls
       10.53 mW and the goal asks for 29% of it; the measured breakdown
       replaced the rough split before any lever was chosen; the goal rests
       on the SRAMs' typical-only models and stated 1.5 mW.
     - the measured breakdown of the released block (r26) and of the
       product (r28)
   * - P5
     - An enable registered a cycle early: the register file's read enable
       is the arbitration's ``taken`` and the collision test, and the
       staging buffers' read follows ``launch``, none known a cycle ahead,
       so a registered enable loses a write or loads a stale word.
     - wrong data
     - Each SRAM gate takes the port's own enable in the same cycle, or for
       the register file's read the unarbitrated requests for that copy and
       bank, timed with setup at SS against the gate's clock.
     - the locked testbench on the product's RTL and final netlist (bench
       and gatesim, r28); the assertion that each read gate is open whenever
       its macro reads; the gates' enable paths in sign-off's slack at SS
       (r28)
   * - E1
     - RMODE 3 and PREC 64: VMUL of 2^-300000 by 2^-300000 gives
       +2^-524288 with UF and NX, and a VSTORE with ess 19 and fss 63
       computed a biased exponent of -1 and stored +0, below the exact
       product. Toward -infinity at PREC 24, 1.5 x 2^200 stored with ess 7
       wrote +infinity, which bounds nothing. The plan's VADD of +0 at
       PREC = fss + 1 fixes only the significand, and the store's overflow
       and underflow tests ignored the mode.
     - wrong results (an interval bound crosses the exact value)
     - In the directed modes VSTORE takes the command's mode at the
       format's range limits. An underflow away from zero stores E = 1 with
       the leading bit (``store_least``), an overflow toward zero stores
       E = 2^es - 2 with all fss + 1 bits (``store_largest``), and the flags
       are as before. Modes 0 and 1 store as released. The specification
       (VSTORE) states that a store is exact only within the format's
       exponent range.
     - rounding run: directed stores at both range limits in each direction
       and sign, the two failing cases among them, against the model
   * - E2
     - RMODE 4, adder idle, VADD of -1.0 and -2^-100 at PREC 64. The plan
       put every new register behind its unit's gate, and the adder's gate
       enable, ``busy | !rst_n``, is low in the issue cycle, so the mode bit
       missed the load and the result rounded to nearest (-1.0 instead of
       -(1 + 2^-63)). The RTL clocks ``cmd_rmode`` on ``clk``, so sign-off's
       check of each register's clock source would fail as well.
     - wrong results
     - Each new register takes the clock and reset of the register it
       widens, as the RTL clocks it (the adder's ``cmd_directed`` on
       ``clk``), and in the layout joins the nearest leaf of that net's tree.
     - rounding run: a mode change with the adder idle, on the RTL and the
       final netlist (sign-off's ``bench`` and ``gatesim``); sign-off's
       ``equiv`` and ``rtl``
   * - E3
     - The case generator took the north instance's ID from the model's own
       layout revision, so at revision 2 it expected 0x5650_0205 where the
       locked north model answers 0x5650_0105. The config, reset_core,
       reset_cfg and random runs failed, and a comparison that accepted any
       ID difference would have passed the error.
     - breaks the locked bench, or hides an error
     - The patched model reports revision 2 for the block's own ID only, and
       the cases take the north ID from the locked north model's constant.
       The comparison accepts a difference only by a rule of revision 2: a
       read of the block's own ID, RMODE's read-back of bit 2, or a result
       after a write that sets bit 2.
     - ``make r2-compare`` on every run; ``make r2-compare-faults``,
       which sees it fail on a changed north ID and a dropped record among
       the five faulty cases of ``tests/cases/r2_compare``
   * - E4
     - The plan changed the 1.1 sources behind a define. For an ECO the
       requirements keep the frozen design's RTL and scripts as they are,
       with any RTL or test change a patch in ``eco/`` that make applies to
       a copy.
     - a requirement
     - The RTL, model and case changes are ``eco/rtl.patch`` and
       ``eco/model.patch``, applied by ``make r2-src`` to a copy in
       ``build/r2/src``. The released sources and their netlists stay byte
       for byte.
     - the released netlists and layouts compared byte for byte with their
       records after the change (``make check-base`` and the checksums in
       the run records); ``signoff run --release`` on each released product
   * - E5
     - Directed division, the model's far-operand shortcut and the far
       subtraction's sticky bit looked like places where a directed mode
       could take the wrong side.
     - none
     - No design change. The Newton-Raphson quotient is within half a unit,
       so exactness and the side are decided correctly; the shortcut keeps
       every mode exact; the sticky bit gives the right result away from
       zero.
     - rounding run (directed VDIV at p = 1, 64, 511 and 512, far sums and
       differences); ``make r2-model-test``
   * - E6
     - The smallest normal must be written chunk by chunk as a saturation is,
       and take the no-carry outcome at the bottom limit. A sum of two zeros
       takes its sign at classification, so the mode must reach it there.
     - none
     - Both are in the patch: the adder's smallest normal is the saturation
       pattern with ``away`` set, the multiplier's is ``r_min``, and
       ``cmd_directed`` reaches the adder's classification.
     - rounding run (both exponent limits in each mode and sign, exact zero
       sums in each mode)
   * - E7
     - Setup at SS on the multiplier's round stage (+48.3 ps released) meets
       one more gate level, and a clock leaf that gains a sink gains hold
       paths.
     - none
     - Judged at placement and after routing on the worst setup paths
       through the patch. Hold is repaired in both modes by new buffers on
       the paths of each leaf that gained a sink.
     - the ECO stage's report (placed, repaired, routed) and sign-off's
       slack at SS and FF, in the run record
   * - E8
     - The locked model self-test cannot take the new cases; precisions 1 to
       512 must fit the bench's record depth and time; fill is removed for
       the patch; 12 of the 576 spares are used since 1.1.
     - none
     - The patched model's rounding tests are a file of their own. The
       rounding run samples the precisions in 12,797 of the bench's 16,384
       records. Sign-off's placement comparison allows removed fill. The
       564 unused spares stay where they are, for later metal-only changes.
     - ``make r2-model-test``; the product's bench; sign-off's ``frozen``
   * - L1
     - The plan put the 18 new registers onto the clock leaves of their
       neighbours. The adder's ``cmd_directed`` is on ``clk``, but it sits in
       the adder band among flops on the adder gate's leaves. A VADD in mode
       0 completes, RMODE is written to 3, and an inexact positive VADD
       issues while the gate is closed: bit 2 keeps 0, the sum rounds toward
       zero and the upper bound falls below the exact sum. The proof before
       placement never sees clock pins.
     - wrong data
     - Each new register goes on the nearest leaf of the clock net that its
       RTL names (a unit gate's output or ``clk``), never on a leaf of
       another net. Each register is listed with its RTL clock, the root
       traced from its leaf and the leaf, and checked before routing.
     - ``make check-new-registers-r2`` on the placed database, before
       detailed routing; the rounding run's mode writes with the adder idle
       on the final netlist (sign-off's ``gatesim``); sign-off's ``equiv``
       and ``rtl``; the check seen failing on ``cmd_directed`` moved to a
       leaf of the adder gate (``make check-new-registers-faults``)
   * - L2
     - Stitched by neighbour, RMODE bit 2 (on a gate of ``clk``) placed
       beside its fanin near the ``cfg_clk`` flops of chain 0 would join
       chain 0, which then mixes clocks without a lockup latch. In shift the
       hold from the small ``cfg_clk`` tree into a ``clk`` leaf is short by
       the difference of the two insertion delays, and a zero-delay shift
       simulation still passes.
     - scan shift fails
     - Each new register joins the nearest chain of its own clock port. The
       chain check rejects a chain whose flops are on more than one clock.
     - the chain listing and check before routing
       (``make check-new-registers-r2``), seen failing on a ``clk`` flop
       moved into chain 0 (``make check-new-registers-faults``); shift-mode
       hold in sign-off; the shift test through every chain on the final
       netlist (``make scan-test-r2``)
   * - L3
     - A split proved with scan enable at 0 leaves the scan inputs unruled:
       a register's SI, SE or CLK pin moved with the functional loads would
       pass the proof.
     - none, as planned
     - A split moves functional loads only. Scan input, scan enable and
       clock pins stay on the released driver, and the chains are checked by
       connection before placement.
     - ``make check-patch-chains-r2`` on the patched netlist, seen failing on
       a released flop's SI moved (``make check-new-registers-faults``)
   * - L4
     - A new function limited to released nets rebuilds a shared condition
       at every point it serves, such as the largest-value store pattern
       (about 256 cells instead of about 70).
     - patch size
     - A new function may read the functions already accepted and the new
       registers, with no combinational loop (a candidate whose function
       reads a net behind its own loads is rejected), and all of them come
       from the product's netlist, mapped with the release's settings.
     - the patch's derivation log (``eco/r2_logic.log``) and the proof of the
       patched netlist at every point (``make equiv-patch-r2``)
   * - L5
     - Hold repaired before routing cannot use sign-off's extraction, and a
       scope limited to paths through the patch leaves out released paths
       that got faster, such as a released net that lost loads in a split or
       a neighbour that the router moved.
     - hold at FF
     - Every path of both modes is timed at SS, TT and FF on sign-off's
       extraction after the ECO route, and repaired by new buffers and
       routed again as an ECO until clean. The placed patch's first margin
       comes from release 1.5's patch endpoints (``make r2-hold-margin``).
     - the route stage's rounds (``reports/eco_route.txt``) and sign-off's
       timing at SS, TT and FF
