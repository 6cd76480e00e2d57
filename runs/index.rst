Runs
====

Every figure is from the SS corner with the flow's own extraction, unless
the record says otherwise. Figures that involve an SRAM rest on its
typical-only model and are estimates. Area is standard cells without the
macros' 1,592 um2.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `r01 <r01.rst>`_
     - cec9de7 + units
     - placement
     - -38.0
     - -535.8
     - not run
     - 107% peak
     - not run
     - not recorded
     - 9,132
   * - `r02 <r02.rst>`_
     - 5447770
     - placement
     - +67.5
     - 0
     - not run
     - 107% peak
     - not run
     - 55,060
     - 8,457
   * - `r03 <r03.rst>`_
     - cec9de7 + units
     - detailed route
     - +36.2
     - 0
     - +26.6 func, +10.8 shift (FF)
     - none
     - 682 router markers
     - 63,000
     - not recorded
   * - `r04 <r04.rst>`_
     - 49679b3
     - detailed route
     - not recorded
     - not recorded
     - not recorded
     - none
     - 725, 1,480, then 1 router markers
     - not recorded
     - not recorded
   * - `r05 <r05.rst>`_
     - 0d179ae
     - sign-off (48de371)
     - +154.9
     - 0
     - +6.9 (FF)
     - none
     - 45, then 0 router markers; deck 0
     - 58,597
     - 8,738
   * - `r06 <r06.rst>`_
     - 0d179ae, B = 16 to 48
     - placement
     - -6.2 to +69.3
     - see record
     - not run
     - not recorded
     - not run
     - 54,732 to 60,166
     - not recorded
   * - `r07 <r07.rst>`_
     - 0d179ae
     - sign-off (ef9eac0)
     - +155.2
     - 0
     - +11.7 (FF)
     - none
     - 0 router markers; deck 0
     - 60,374
     - 8,865
   * - `r08 <r08.rst>`_
     - 0ac7784, B = 16
     - placement
     - +48.8
     - 0
     - not run
     - not recorded
     - not run
     - 52,488
     - 7,974
   * - `r09 <r09.rst>`_
     - 0ac7784
     - sign-off slack only
     - +113.4 (sign-off)
     - 0
     - +8.4 (FF, sign-off)
     - none
     - 0 router markers
     - 55,732
     - not recorded
   * - `r10 <r10.rst>`_
     - 0ac7784
     - final
     - +36.4
     - 0
     - +10.5 (FF)
     - none
     - 0 router markers
     - not recorded
     - not recorded
   * - `r11 <r11.rst>`_
     - 0ac7784
     - final
     - see record
     - 0
     - see record
     - none
     - 0 router markers
     - 55,099 to 57,342
     - not recorded
   * - `r12 <r12.rst>`_
     - 0ac7784
     - sign-off in part (6bb8215)
     - +48.3 (sign-off)
     - 0
     - +8.8 (FF, sign-off)
     - none
     - 0 router markers; deck 0
     - 56,127
     - not recorded
   * - `r13 <r13.rst>`_
     - 0ac7784
     - sign-off (5365e6b)
     - +48.3
     - 0
     - +8.8 (FF)
     - none
     - 0 router markers; deck 0
     - 56,127
     - 8,329
   * - `r14 <r14.rst>`_
     - 0ac7784
     - release (f01eb48), clean rebuild
     - +48.3
     - 0
     - +8.8 (FF)
     - none
     - 0 router markers; deck 0
     - 56,127
     - 8,329
   * - `r15 <r15.rst>`_
     - 769b312 (1.1), base 0ac7784
     - metal-only patch, sign-off (30c7ba9)
     - +48.3
     - 0
     - +8.8 (FF)
     - none
     - 0 router markers; deck 0
     - 56,127
     - 8,329
   * - `r16 <r16.rst>`_
     - 769b312 (1.1), base 0ac7784
     - release 1.1 (c82ae47), clean rebuild
     - +48.3
     - 0
     - +8.8 (FF)
     - none
     - 0 router markers; deck 0
     - 56,127
     - 8,329
   * - `r17 <r17.rst>`_
     - 769b312 (1.1), base 0ac7784
     - timing models and checks on sign-off's extraction; extraction
       correlation
     - +48.3
     - 0
     - +8.8 (FF)
     - none
     - 0 router markers; deck 0
     - 56,127
     - 8,329
   * - `r18 <r18.rst>`_
     - 769b312 (1.1), base 0ac7784
     - release 1.1.1 (0e013e7), clean rebuild
     - +48.3
     - 0
     - +8.8 (FF)
     - none
     - 0 router markers; deck 0
     - 56,127
     - 8,329
   * - `r19 <r19.rst>`_
     - 769b312 (1.1), base 0ac7784
     - release 1.1.1 rebuilt on a new machine (3ceab6b); a layout with
       ``signoff_correlation`` on through 18 of sign-off's checks
     - +48.3
     - 0
     - +8.8 (FF)
     - none
     - 0 router markers; deck 0
     - 56,127
     - 8,329
   * - `r20 <r20.rst>`_
     - 769b312 (1.1), derivative
     - ``saone_vpu-dense``: outline and closure settings judged at global
       route; two tries to the final database (sign-off's extraction)
     - +82.7
     - 0
     - +9.2 (FF)
     - 45 edges at global route, all with free tracks
     - 0 router markers
     - 57,531
     - 8,462
   * - `r21 <r21.rst>`_
     - 769b312 (1.1), derivative
     - ``saone_vpu-dense``: whole sign-off run, recorded; own checks
       (sign-off's figures)
     - +82.8
     - 0
     - +9.2 (FF)
     - none
     - 0 router markers; deck 0
     - 57,531
     - 8,462
   * - `r22 <r22.rst>`_
     - 769b312 (1.1), base 0ac7784, derivative
     - release 1.2 (1252851), clean rebuild of both products, both
       ``--release`` runs
     - +48.3 / +82.8
     - 0
     - +8.8 / +9.2 (FF)
     - none
     - 0 router markers; deck 0
     - 56,127 / 57,531
     - 8,329 / 8,462
   * - `r23 <r23.rst>`_
     - 769b312 (1.1), speed grade
     - ``saone_vpu-900``: the released layout timed at 1,111 ps and sorted by
       class; two tries judged at global route and routed (sign-off's
       extraction)
     - -90.7 (released layout), +82.4, +79.9
     - -3,417 (released layout), 0, 0
     - +11.1 (FF)
     - 8 and 12 edges at global route, all on M6 over copy A
     - 0 router markers
     - 56,460 / 56,957
     - 8,366 / 8,418
   * - `r24 <r24.rst>`_
     - 769b312 (1.1), speed grade
     - ``saone_vpu-900``: whole sign-off run, recorded; own checks; hand-off
       (sign-off's figures)
     - +79.9
     - 0
     - +11.1 (FF)
     - none
     - 0 router markers; deck 0
     - 56,957
     - 8,418
   * - `r25 <r25.rst>`_
     - 769b312 (1.1), base 0ac7784, derivative, speed grade
     - release 1.3 (8e5f041), clean rebuild of the three products, three
       ``--release`` runs
     - +48.3 / +82.8 / +79.9
     - 0
     - +8.8 / +9.2 / +11.1 (FF)
     - none
     - 0 router markers; deck 0
     - 56,127 / 57,531 / 56,957
     - 8,329 / 8,462 / 8,418
   * - `r26 <r26.rst>`_
     - 769b312 (1.1), base 0ac7784
     - release 1.3's layout, power measured by class, unit and activity
     - +48.3
     - 0
     - +8.8 (FF)
     - none
     - 0 router markers; deck 0
     - 56,127
     - 8,329
   * - `r27 <r27.rst>`_
     - 769b312 (1.1) with ``VPU_LOW_POWER``
     - ``saone_vpu-lp``, two tries to sign-off; power 14.84 and 14.82 mW
     - +60.1 / +60.3
     - 0
     - +11.2 / +4.5 (FF)
     - none
     - 0 router markers; deck 0
     - 54,397
     - 8,158
   * - `r28 <r28.rst>`_
     - 769b312 (1.1) with ``VPU_LOW_POWER``
     - ``saone_vpu-lp``, whole sign-off run, own checks, gating proof,
       hand-off
     - +60.3
     - 0
     - +4.5 (FF)
     - none
     - 0 router markers; deck 0
     - 54,397
     - 8,158
   * - `r29 <r29.rst>`_
     - 769b312 (1.1), base 0ac7784, derivative, speed grade, power product
     - release 1.4 (4fa4b66), clean rebuild of the four products, four
       ``--release`` runs
     - +48.3 / +82.8 / +79.9 / +60.3
     - 0
     - +8.8 / +9.2 / +11.1 / +4.5 (FF)
     - none
     - 0 router markers; deck 0
     - 56,127 / 57,531 / 56,957 / 54,397
     - 8,329 / 8,462 / 8,418 / 8,158
   * - `r30 <r30.rst>`_
     - 6e44ad6 (1.1 with the assertions) with ``VPU_LOW_POWER``
     - ``saone_vpu-lp``, release 1.4.1: slot and tail assertions back,
       whole sign-off run with own checks, ``--release`` on the four
       products
     - +60.3
     - 0
     - +4.5 (FF)
     - none
     - 0 router markers; deck 0
     - 54,397
     - 8,158
   * - `r31 <r31.rst>`_
     - 1.1 with ``eco/rtl.patch`` (``saone_vpu-r2``)
     - logic patch proved equal before placement; ECO on release 1.1.1's
       database, try 1 unroutable, try 2 routed (flow's extraction)
     - +19.3
     - 0
     - +7.1 (FF)
     - 73,112 (try 1), 3,677 (try 2, incremental global route)
     - 0 router markers (try 2)
     - 57,014
     - 8,398
   * - `r32 <r32.rst>`_
     - 1.1 with ``eco/rtl.patch`` (``saone_vpu-r2``)
     - release 1.5: whole sign-off run with own checks, ``--release``
     - +31.3
     - 0
     - +3.1 (FF)
     - none
     - 0 router markers; deck 0
     - 57,014
     - 8,398
   * - `r33 <r33.rst>`_
     - 1.1 with ``eco/rtl.patch`` (``saone_vpu-r2``), second layout
     - release 1.6: patch by rectification, ECO stages, whole sign-off run, ``--release``
     - +35.5
     - 0
     - +8.8 (FF)
     - none
     - 0 router markers
     - 56,931
     - 8,404
   * - `r34 <r34.rst>`_
     - mended 1.1 (``saone_vpu-dense``)
     - release 1.7: new layout, whole sign-off run with own checks, ``--release``
     - +81.8
     - 0
     - +9.5 (FF)
     - none
     - 0 router markers
     - 57,438
     - 8,449
   * - `r34 <r34.rst>`_
     - mended 1.1 (``saone_vpu-900``)
     - release 1.7: new layout, whole sign-off run with own checks, ``--release``
     - +79.9
     - 0
     - +10.0 (FF)
     - none
     - 0 router markers
     - 56,956
     - 8,437
   * - `r34 <r34.rst>`_
     - mended 1.1 with ``VPU_LOW_POWER`` (``saone_vpu-lp``)
     - release 1.7: first layout, whole sign-off run (leakage 0.974 mW over its goal)
     - +58.1
     - 0
     - +5.2 (FF)
     - none
     - 0 router markers
     - 54,994
     - 8,235
   * - `r34 <r34.rst>`_
     - mended 1.1 with ``VPU_LOW_POWER`` (``saone_vpu-lp``)
     - release 1.7: recovery margin 40 ps, whole sign-off run with own checks, ``--release``
     - +40.3
     - 0
     - +5.2 (FF)
     - none
     - 0 router markers
     - 54,988
     - 8,235
   * - `r34 <r34.rst>`_
     - mended revision 2 (``saone_vpu-r2``), ECO on release 1.1.1
     - ECO placement; stopped before detailed routing
     - -334.3 (placement estimate)
     - not recorded
     - +10.0 (FF, placement estimate)
     - 1,312 before the reroute passes
     - not run
     - not recorded
     - not recorded
   * - `r35 <r35.rst>`_
     - saone_vpu, release settings
     - release 1.8: new layout, scan pins where the chains run; whole run
       stopped after ``frozen`` failed on 14 scan pins
     - not recorded
     - 0
     - not recorded
     - none
     - not run
     - not recorded
     - not recorded
   * - `r35 <r35.rst>`_
     - saone_vpu, ``flow/settings/block.tcl``
     - release 1.8: whole sign-off run passed; ``check-floorplan`` failed on
       a chain overlap of 7.1 um
     - +83.3
     - 0
     - +11.2 (FF)
     - none
     - 0 router markers
     - 58,499
     - 8,535
   * - `r35 <r35.rst>`_
     - saone_vpu, chains cut after legalization
     - release 1.8: whole sign-off run with own checks, ``--release``
     - +83.6
     - 0
     - +11.2 (FF)
     - none
     - 0 router markers
     - 58,706
     - 8,551
   * - `r35 <r35.rst>`_
     - registered run counts (``saone_vpu-dense``)
     - release 1.8: new layout, whole sign-off run with own checks,
       ``--release``
     - +80.2
     - 0
     - +10.2 (FF)
     - none
     - 0 router markers
     - 56,685
     - 8,410
   * - `r35 <r35.rst>`_
     - registered run counts (``saone_vpu-900``)
     - release 1.8: new layout, whole run with own checks again after the
       floorplan check's outline, ``--release``
     - +80.3
     - 0
     - +11.3 (FF)
     - none
     - 0 router markers
     - 57,977
     - 8,478
   * - `r35 <r35.rst>`_
     - registered run counts with ``VPU_LOW_POWER`` (``saone_vpu-lp``)
     - release 1.8: margins 40 and 30 ps missed leakage (0.97676, 0.97538 mW);
       LVT clock gates: whole run with own checks, ``--release``
     - +35.1
     - 0
     - +6.0 (FF)
     - none
     - 0 router markers
     - 55,297
     - 8,249
   * - `r35 <r35.rst>`_
     - mended revision 2 (``saone_vpu-r2``), ECO on release 1.1.1
     - release 1.8: first patch -54.4 ps at global route; second patch met
       timing, clock slew failed; leaf copies: whole run, ``--release``
     - +47.4
     - 0
     - +8.8 (FF)
     - 57 tracks after global route
     - 0 router markers
     - 57,872
     - 8,494
