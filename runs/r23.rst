r23: saone_vpu-900, the released layout at 1,111 ps, then two tries
=====================================================================

The speed grade of ``doc/plan.rst`` (Speed grade): the 1.1 RTL with ``clk``
at 900 MHz, a period of exactly 1,111 ps, on the released outline and pins.
First the released layout was timed at the new period, before any setting
was chosen; then each try was built with ``make final-900`` on 8 flow
threads (the router's 4) and judged at placement and with
``make global-route-900`` (the ten worst setup paths at SS, every setup
endpoint sorted by unit and path class with ``scripts/endpoint_classes.py``,
usage and overflow per layer, free-row density by band, the congestion
map), then routed, and signed off by ``make signoff-900``.

First timing: the released layout at 1,111 ps
---------------------------------------------

Sign-off's own timing of the release 1.1.1 layout (``8_patch``) with the
grade's constraints, on its own extraction::

  signoff run signoff/saone_vpu_900.toml -D flow=build/flow -D stage=8_patch --only slack,sdc,constrained
  FAIL  slack        35 of 36 items passed, 196 s
        fail setup/func/SS: -0.090701 ns (at least 0), u_multiplier/r_k[3]$_DFFE_PP_/QN to
        u_multiplier/cmp_zero$_DFFE_PP_/D; 151 of 21093 endpoints miss, by 3.417 ns in all

Setup at TT and FF, hold at every corner and the shift mode passed. Its
endpoints, sorted from sign-off's timing facts
(``scripts/endpoint_classes.py build/signoff/first_900/timing/func/SS/sta.tsv``;
every class with an endpoint under 50 ps):

.. list-table::
   :header-rows: 1

   * - Unit
     - Class
     - Endpoints
     - Worst (ps)
     - Failing
     - TNS (ps)
     - Within 50 ps
   * - multiplier
     - register
     - 7,235
     - -90.7
     - 143
     - -3,245.7
     - 508
   * - load-store
     - register
     - 1,630
     - -58.2
     - 4
     - -99.4
     - 8
   * - configuration
     - register
     - 400
     - -32.9
     - 3
     - -66.5
     - 1
   * - adder
     - register
     - 6,131
     - -5.6
     - 1
     - -5.6
     - 26
   * - load-store
     - SRAM out (read data)
     - 193
     - +14.3
     - 0
     - 0
     - 1
   * - sequencer
     - unit to unit
     - 1,093
     - +30.7
     - 0
     - 0
     - 7
   * - load-store
     - SRAM in (address, enable, write data)
     - 152
     - +31.3
     - 0
     - 0
     - 1
   * - load-store
     - input
     - 492
     - +38.0
     - 0
     - 0
     - 16

The register file's SRAM paths start at +141.6 ps (in) and more; the clock
gates' enables at +101.0 ps and more; outputs at +59.5 ps and more. The same
sort in the router's session on sign-off's parasitics
(``scripts/setup_endpoints.tcl``, gates timed input by input as sign-off times
them) agreed within 0.1 ps on every register class and 0.8 ps on the
load-store inputs, whose port delays take their reference register anew.

The ten worst paths at SS, with scan flops, clock gates, OCV and uncertainty
in, are all in the multiplier's round and compare stage: ``r_k[3]`` to
``cmp_zero`` (-90.8 ps, 37 cells), to ``r_carry`` (-88.7) and to
``cmp_negative`` (-74.3), then ``r_zeros[4]`` to seven ``operand`` bits
(-72.0 to -66.0 ps, 26 cells). The worst: launch clock 234.1 ps through the
multiplier's clock gate, data 1,129.5 ps (an operand-entry select by ``r_k``,
a 64-bit subtract and its zero test, mostly SLVT already), capture clock
200.1 ps after the edge, uncertainty 40 ps, reconvergence credit 33.1 ps,
library setup 31.4 ps.

What it showed, and the cause: the failing endpoints are long control and
compare cones inside the units, mapped for a 1,210 ps stage; no port, SRAM
or clock-gate path fails. The SRAM class starts +14.3 ps, not the 20 ps
short that the plan feared (review S5), so no lever is carried for it; it is
read again on every try. The first lever, synthesis at 1,111 ps with its
uncertainty, addresses the cause; the route stage's setup repair by a stated
threshold and sign-off correlation, which the grade needs anyway, come with
it. The other levers wait for a try that shows their cause.

Try 1: synthesis at 1,111 ps and the release's flow
---------------------------------------------------

``flow/settings/900.tcl``: ``signoff_correlation`` on; the scan pins of
chains 1 to 7 at the released offsets, each chain cut at the midpoint
between its pin and the next; the route stage's setup repair on the paths
under 60 ps only; hold margins of 10 ps (route) and 9 ps (ECO), the
derivative's, until the grade's own correlation is measured.

* Synthesis at 1,111 ps: 48,110 cells, 8,459.7 um2, against 47,809 cells and
  8,446.9 um2 for the 1.1 RTL at 1,250 ps (+0.15% area); 1,408 SLVT cells
  against 824. The netlist's own estimate met 1,111 ps by 3 ps; its latest
  path is still ``r_k[3]`` to ``cmp_zero``.
* Floorplan: the released outline, 56.11% starting utilization (the
  release 56.03%), free rows 13,133.2 um2 at 0.582.
* Placement: setup +42.1 ps (estimate); SLVT 5.9%.
* Clock tree: setup +24.7 ps, hold +4.2 ps after repair; SLVT 5.7%.
* Global route: setup +11.5 ps and hold -1.1 ps before repair, +73.2 ps and
  +10.0 ps after, no failing endpoint and none within 50 ps; SLVT 5.2%. Usage
  33.26% (M6 35.27%), 8 gcell edges over the adjusted capacity, all on M6
  over copy A; tightest 112% in front of copy A, 2.1% of the die above 100%,
  as in the release (r20: 7 edges, 113%). Free rows: block 0.631,
  multiplier 0.615, adder 0.640, load-store 0.652, 10 um in front of copy A
  0.638 (release final: block 0.634, multiplier 0.617, adder 0.649, front of
  copy A 0.651).
* Detailed route: 0 violations. Final: setup +82.4 ps at SS, hold +11.1 ps
  at FF on sign-off's extraction.

Its whole sign-off run passed 28 checks and failed ``record`` only, since
``runs/signoff.csv`` had no row for the grade yet. Among the own checks,
``check-floorplan`` failed: chains 1 to 7 differed in length by 32% of their
mean (1,284 to 1,744 flops), because the midpoint cuts follow the pins and
not the flop count. Every other own check passed, among them
``check-pins-release`` (767 pins equal to the released abstract's).

Hold correlation on this layout (``scripts/hold_correlation.py``, the 9,245
endpoints under 30 ps at the route stage): sign-off's extraction read at most
8.18 ps below the route stage's estimate (``u_config/req_addr[13]``), 0.1% of
the endpoints 4.48 ps, median 0.23 ps. A route margin of 10 ps therefore
leaves every endpoint above 0 after extraction, and the ECO round on
sign-off's extraction brings those under 9 ps to 9 ps.

Try 2: chains of equal length at the fixed pins
-----------------------------------------------

Fix: each chain is the release's slice of equal flop count (1,455 flops),
stitched to its pin at the released offset; every pin lies inside its own
chain's slice (``reports/scan_chains.txt``). The hold margins stay 10 ps and
9 ps, now set from the correlation above.

* Placement: setup +42.1 ps; SLVT 5.9%.
* Clock tree: setup +36.1 ps, hold +3.5 ps; SLVT 4.5%.
* Global route: +27.6 ps and -7.2 ps before repair, +71.7 ps and +10.0 ps
  after; no failing endpoint; SLVT 4.1%. Usage 33.4% (M6 35.42%), 12 gcell
  edges over the adjusted capacity, all on M6 over copy A; tightest 111%,
  2.1% of the die above 100%; map: 5.53% of gcells above 85% on their
  fullest layer, 0.08% above 100% (``runs/r23/try2_congestion.png``). Free
  rows: block 0.635, control 0.647, multiplier 0.617, adder 0.645,
  load-store 0.661, in front of copy A 0.642.
* Detailed route: 0 violations. Final (flow, sign-off's extraction): setup
  +79.9 ps at SS, hold +11.1 ps at FF; 56,957 cells, 8,418.5 um2; SLVT
  3.96%.
* Hold buffers by stage: 905 at the clock tree (to 0 ps, both modes), 1,439
  at the route stage (to 10 ps), 977 in the ECO round (to 9 ps on sign-off's
  extraction).

The whole sign-off run and the own checks of this layout are in r24.

Levers not carried
------------------

On try 2 no endpoint class fails or comes within 50 ps at global route, and
sign-off reads +79.9 ps, so the later levers have no cause to act on:
SLVT stays where synthesis and the repairs put it (the repairs change only
paths under their stated margins: 10 ps at the clock tree, 60 ps at the
route stage), 3.96% of cells at the end, counted at every stage by
``flow/slvt_limit.tcl``; placement keeps the release's settings (multiplier
band at 0.90 of the others' density, which ends at 0.617, the release's);
the clock tree keeps its 60 ps skew target and no useful skew; the clock
gates' enables read +102 ps and more at global route; the RTL is unchanged.
