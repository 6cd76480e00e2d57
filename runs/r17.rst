r17: timing models and own checks on sign-off's extraction
==========================================================

Release 1.1 handed off Liberty models written on the flow's own extraction
(``8_patch.spef``), and ``make check-views`` held them to flat timing on that
same file. Sign-off times the layout on its own extraction, one file per
corner, so the models were never shown against the parasitics that were
signed off. This run moves the models, the clock check and the hand-off to
sign-off's extraction and measures how far the flow's own figures are from
it. The layout is the one of r15 and r16 (``8_patch.def``, sha256
``0e9624e6...``); every figure below is of that layout.

The check
---------

``make check-views`` now compares each model with flat timing on sign-off's
extraction at its corner, arc by arc: each input's setup and hold against
each clock that captures it, each output's maximum and minimum
clock-to-output from each clock that launches it, in ``func``, and the scan
ports' arcs in ``shift``. Both sides carry the same constraints less port
delays, uncertainty and driving cells, so an arc's slack moves exactly as
its value does. Flat timing runs in the timer that sign-off runs, reads the
layout from its DEF and the parasitics as sign-off reads them, on the
libraries sign-off's timing reads. It prints the largest difference per
corner with its port and arc, writes every arc to ``arcs.tsv`` beside the
model, and fails above 10 ps.

Seen failing on release 1.1's models, the hand-off files of r16
(``make check-views VIEW_MODEL_DIR=...``):

::

  FAIL ss: 1441 arcs (func 1409, shift 32), largest difference 17.3 ps at cfg_s_err max_clock_to_output cfg_clk (func), limit 10 ps
  FAIL func cfg_s_err max_clock_to_output cfg_clk: flat 9595.7 ps, model 9578.4 ps
  FAIL func cfg_s_err min_clock_to_output cfg_clk: flat 340.8 ps, model 356.3 ps
  FAIL tt: 1441 arcs (func 1409, shift 32), largest difference 10.8 ps at cfg_s_err max_clock_to_output cfg_clk (func), limit 10 ps
  PASS ff: 1441 arcs (func 1409, shift 32), largest difference 7.4 ps at cfg_s_err max_clock_to_output cfg_clk (func), limit 10 ps

At SS 25 arcs were over the bound: 13 of ``cfg_s_rdata``, four of
``cfg_s_wdata``, two of ``cfg_s_err``, three of ``cmd_rs1``, and one each of
``cfg_s_addr``, ``cmd_tag`` and ``mem_req_ready``. At TT three were.

The timer
---------

The first models on sign-off's extraction were written as before, in the
router on the platform's own libraries. Against flat timing in sign-off's
timer they still missed by 13.4 ps at SS (``cmd_tag[1]`` hold); eight more
holds of ``cmd_rs1`` and ``cmd_tag`` and the setup of ``mem_req_ready``
were over 10 ps. On that path the router gave the AO32 gate
``u_sequencer/_09875_`` 19.8 ps where sign-off's timer gave 34.3 ps, from
the same table, because the router takes the inputs of a gate that carry
one signal as switching together.
Timed input by input (the hook ``tools/signoff_timing.tcl``), the router's
slack on sign-off's extraction matches sign-off's own report at every cell
pin whose path starts at the same register:

.. list-table::
   :header-rows: 1

   * - Router's timer on sign-off's extraction against sign-off's report
     - Endpoints
     - Largest (ps)
     - 99th percentile (ps)
     - Mean (ps)
   * - setup at SS, inputs switching together
     - 20,994
     - 21.05
     - 10.78
     - 0.82
   * - setup at SS, input by input
     - 21,092
     - 1.32
     - 0.72
     - 0.07
   * - hold at FF, inputs switching together
     - 20,634
     - 13.48
     - 8.92
     - 0.95
   * - hold at FF, input by input
     - 21,088
     - 1.23
     - 0.17
     - 0.02

The largest difference left is at a clock gate's enable (``u_multiplier``).
The open timer's own model writer was tried as well: it writes one
load-only table for each output arc, early and late alike, and missed flat
timing by up to 51.6 ps at SS, so the models stay the router's.

Models of release 1.1.1
-----------------------

Written on sign-off's extraction of each corner (the three files are equal),
input by input, on the libraries sign-off reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.1 models
     - Release 1.1.1 models
     - Largest difference (1.1.1)
   * - SS
     - FAIL, 17.3 ps
     - PASS, 0.7 ps
     - ``scan_out[1]`` maximum clock-to-output (shift)
   * - TT
     - FAIL, 10.8 ps
     - PASS, 0.5 ps
     - ``mem_req_wdata[45]`` maximum clock-to-output
   * - FF
     - PASS, 7.4 ps
     - PASS, 0.4 ps
     - ``mem_req_addr[0]`` maximum clock-to-output

Each corner compares 1,441 arcs (1,409 in ``func``, 32 of the scan ports in
``shift``) and took about nine minutes, the three side by side.

``make compare-liberty-base`` writes the 1.1 models again with release
1.1's script (``base/1.1``), which gave the hand-off's files with no pin
changed, and compares the new models with them, interpolating where the
two tables sit on other indices. No arc was added or lost. At SS 654 of 765
pins moved by more than 0.5 ps; the largest moves are ``cfg_clk``'s minimum
period (830.1 to 808.2 ps), ``cfg_s_err`` 16.4 ps, ``mem_req_ready``
14.0 ps, ``cfg_s_wdata`` 13.8 ps, ``cfg_s_rdata`` 13.4 ps, ``cmd_tag``
13.0 ps, ``cmd_rs1`` 12.2 ps, ``cfg_s_addr`` 11.3 ps and ``clk``'s minimum
period (1,211.9 to 1,201.8 ps); every other pin moves by at most 8.9 ps. At
TT the largest is 14.1 ps and at FF 10.2 ps, both ``cfg_clk``'s minimum
period.

Clocks and the hand-off SDC
---------------------------

``make check-clocks`` runs one corner a session on sign-off's extraction
(``CHECK_EXTRACTION=flow`` for the flow's own):

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off's extraction
     - Flow's extraction
   * - ``clk`` insertion at SS, latest sink
     - 265.2 ps
     - 261.1 ps
   * - ``clk`` skew at SS, all 10,197 sinks
     - 36.9 ps
     - 36.1 ps
   * - ``clk`` skew at FF
     - 27.7 ps
     - 26.8 ps
   * - ``clk`` mean insertion at SS and FF
     - 235.8 and 133.7 ps
     - 233.3 and 132.1 ps
   * - ``cfg_clk`` skew at SS and FF
     - 3.6 and 2.9 ps
     - 4.4 and 3.4 ps

``make check-handoff-sdc`` already read sign-off's extraction and still
gives 0.001 ps at most in all six files. Read with the flow's extraction
instead (``CHECK_EXTRACTION=flow``), the ``func`` files miss sign-off's port
slacks by up to 16.8 ps (setup) and 15.2 ps (hold) at SS, 10.4 and 9.8 ps
at TT and 7.1 and 6.5 ps at FF, each at ``cfg_s_err``.

The hand-off now carries ``saone_vpu_signoff.spef`` only; ``make handoff``
prints the three corners' checksums and stops unless they are equal.

Flow against sign-off extraction
--------------------------------

``make extraction-correlation`` times the patched layout in the router, one
corner a session, with the flow's final extraction, with sign-off's, and
with the route stage's global-route estimate, which it makes again from the
clock-tree database with the route stage's own script (its hold report
equals the route stage's byte for byte). Slack differences, source less
sign-off's extraction, in ``func``:

.. list-table::
   :header-rows: 1

   * - Source
     - Check
     - Endpoints
     - Largest (ps)
     - 99th percentile (ps)
     - Mean, signed (ps)
   * - flow's final extraction
     - setup at SS
     - 21,456
     - -24.75
     - 17.80
     - -5.30
   * - flow's final extraction
     - hold at FF
     - 21,454
     - +13.44
     - 3.67
     - +0.65
   * - route stage's estimate
     - setup at SS
     - 21,455
     - -68.07
     - 37.63
     - -8.17
   * - route stage's estimate
     - hold at FF
     - 21,453
     - -16.90
     - 7.07
     - +0.69

The target stops on a missing or unreadable input: without sign-off's
files it ended with ``extraction-correlation: no .../parasitics/SS.spef``,
and on a cut-off SPEF with the timer's syntax error, both exit 2. The ten
largest of each, from ``build/corr/extraction_correlation.txt``::

  setup  u_multiplier/m2_rows[18]$_DFFE_PP_/D        142.65    167.40  -24.75  u_multiplier/_18565_ (-6.74)
  setup  u_multiplier/m2_rows[60]$_DFFE_PP_/D        143.58    167.21  -23.63  u_multiplier/_12262_ (-5.76)
  setup  u_multiplier/m2_rows[20]$_DFFE_PP_/D        107.04    130.19  -23.15  u_multiplier/_10757_ (-6.77)
  setup  u_multiplier/done_flags[4]$_DFFE_PP_/D      263.62    286.53  -22.91  net21561 (-3.83)
  setup  u_multiplier/m2_rows[143]$_DFFE_PP_/D       173.14    195.50  -22.36  u_multiplier/_12262_ (-5.76)
  setup  u_multiplier/m2_rows[103]$_DFFE_PP_/D       151.55    173.46  -21.92  u_multiplier/_10757_ (-6.77)
  setup  u_sequencer/response_out[31]$_DFFE_PP_/D    291.62    313.52  -21.91  net21618 (-5.05)
  setup  u_multiplier/done_meta[8]$_DFFE_PP_/D       293.53    315.39  -21.86  net21561 (-3.83)
  setup  u_sequencer/response_skid[31]$_DFFE_PP_/D   337.97    359.78  -21.81  net21618 (-5.05)
  setup  u_multiplier/done_meta[0]$_DFFE_PP_/D       293.43    315.22  -21.79  net21561 (-3.83)

The ten largest hold differences of the final extraction are all ports
(``cmd_ready`` +13.44 ps, then nine of ``rsp_data`` from +11.95 to
+10.94 ps), where the two sessions pick another reference register for the
port delays (``u_sequencer/pending_write[16]`` against
``u_adder/g_buffer[1].g_column[6].column_bits[21]``); on cell pins the
largest is -6.46 ps. The estimate's largest are
``u_lsu/source_meta[23]`` (-68.07 ps, net ``net21645``) and eight
``u_multiplier/operand`` and ``m2_rows`` bits for setup, and
``u_config/req_wdata[1]`` (-16.90 ps, ``net20033``) for hold.

Cause. Both extractions read the platform's one rules file, but in
different engines. The settings that differ do not explain it: the router's
file was byte for byte the same with sign-off's cut resistances, without
``-allow_connection_faults``, with the platform's RC file or other
resistance options, and from the DEF instead of the database; there is one
process corner, and the coupling threshold only moves capacitance between
ground and coupling. The engines' capacitance does differ. In all the flow
finds 8.6% more (the median net 15.8% more), and per micron 21% more on
M2, 8% on M3, 5% on M4 and M5, and 6 and 10% less on M6 and M7.
Resistance is within 1.8%. ``u_multiplier/_18565_`` (4.1 um on M2) has
0.894 against 0.708 fF at 244.8 against 248.2 ohm, which gives 6.7 of the
24.8 ps at ``m2_rows[18]``; ``net20032`` (77 um on M7) has 16.16 against
18.16 fF at equal resistance. Pins add little: 57 unconnected inputs get
0.018 fF in the flow's file only.

No option of the router's extraction closes the gap. A sweep of its
context depth and coupling options gave, at best (context depth 1,
coupling model 3), a 99th percentile of 6.4 ps but still 15.6 ps setup and
8.9 ps hold at the worst endpoint, a fit to this layout rather than a
cause. The flow change is therefore to extract as sign-off does:
``signoff_correlation`` in ``flow/settings/platform.tcl`` makes the stages
from routing on write their database as DEF and extract it in sign-off's
engine with the platform's cut resistances (``flow/extract.tcl``), and the
stages from the clock tree on time gates input by input. It is 0 for
releases 1.0 and 1.1: with it off, stages 1 to 8 rebuilt the release
layout byte for byte (``1_synth.v`` to ``8_patch.odb``, ``patch.txt``, in
4 min 46 s). Turned on for the 1.1 layout, the extraction gave sign-off's
file line for line but the divider line, and with the timing hook the
router then reads sign-off's slacks within the 1.3 ps above.

Turned on for a whole build from the 1.0 RTL, stages 1 to 7 ran in
6 min 47 s and gave another layout; the 1.1 patch then stopped, since its
settings name nets of the 1.0 layout. Sign-off's timing group
(``--only timing``) on that layout's final DEF read what the flow's final
report had read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's final report
     - Sign-off
   * - ``func`` setup at SS
     - +141.02 ps
     - +141.03 ps
   * - ``func`` hold (FF)
     - +8.16 ps
     - +8.15 ps
   * - ``shift`` setup at SS
     - +606.56 ps
     - +606.49 ps

Its ``slack`` and ``corners`` checks passed; ``electrical`` failed on two
pins whose slew at SS was 0.3211 and 0.3202 ns against 0.32 ns
(``rebuffer21101/A``, ``rebuffer21102/A``), which the flow's repair does
not keep a margin from. Why its setup came out at +141 ps, against the
release layout's +48.3 ps, was not analysed. That layout is an experiment
and is not released.

The route stage's estimate stays as it is: setting the extraction rules
file before the estimate moved its mean setup difference from -8.2 to
-3.1 ps but its worst only from -68.1 to -52.6 ps, since the rest comes from
global routes. The hold margin of a new layout would be the estimate's
reading above the final extraction on the same endpoints (up to 16.5 ps on
cell pins here) plus what is left against sign-off; with
``signoff_correlation`` on, the ECO stage reads hold as sign-off does and
repairs what the margin missed. The margin stays at 14 ps for this layout.

Not checked: shift mode and TT in the correlation, and the setting's
effect on a layout that reaches sign-off as a whole.
