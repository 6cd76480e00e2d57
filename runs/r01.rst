r01: first full-size placement
==============================

The first synthesis of the whole RTL gave 50,000 cells and 8,665 um2 of
standard cells after the scan swap, against the plan's 6,300 um2. The
multiplier alone took 4,198 um2. The outline derived at 56% came out at
166.5 x 111.0 um instead of the plan's 145 x 97 um.

After global and detailed placement the worst setup slack was -38 ps and
the total -536 ps. The worst path ran from the adder's release register
to the sequencer's pending-read counters, across the multiplier band::

  u_adder/release_b_reg[2]/QN     170 ps  (RVT scan flop, 14.5 fF)
  u_sequencer/... FAx1 chain      ...
  u_sequencer/pending_reads[103]/D  1207 ps   slack -38.03

Diagnosis and action:

- The scan flops were mapped to RVT. The synthesis script now puts LVT
  first, as the plan asks.
- The multiplier's round stage had the least margin at synthesis. Its
  window read and funnel output are now registered, and its tails are
  resolved on capture, which also removed 4,500 cells.

.. list-table::
   :header-rows: 1

   * - Band
     - Density at start
   * - control
     - 0.82
   * - multiplier
     - 0.71
   * - adder
     - 0.80
   * - register file
     - 0.13
   * - load-store
     - 0.31

The bands do not yet meet the plan's rule that no region starts above the
block mean (0.54). The register-file and load-store bands are held at the
width of their SRAM columns and stay nearly empty.
