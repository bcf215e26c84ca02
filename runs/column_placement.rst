Column placement at full size
=============================

The column was synthesized, floorplanned, given scan flip-flops and placed at
8.70 ns with the slow and fast corners loaded, 5% derates early and late,
0.26 ns of setup uncertainty and the column constraint set of the
specification, section Port budgets (``make place-column``, four threads).

Floorplan. The outline was recomputed from the synthesized area at 52%
utilization: 720 x 1,580 um, because the synthesized cells average about
13 um2 and not the 22 um2 of the first estimate. The floorplan check passed
every item but the aspect ratio, which is 1:2.19 against about 1:2.5 and is
listed as open::

    PASS utilization: 52.2% of 1114404 um2 (target 52%)
    PASS lane heights: 128 of 128 west and east pairs level
    OPEN aspect ratio: 720 x 1580 um is 1:2.19, the height follows from the utilization

Placement. Global placement left the worst slack at -0.408 ns. Timing repair
brought it to -0.013 ns, and detailed placement to -0.015 ns::

    stage 3_1_global: slow worst slack -0.408 ns, tns -3.34 ns
    stage 3_3_timing: slow worst slack -0.013 ns, tns -0.02 ns
    stage 3_place: slow worst slack -0.015 ns, tns -0.03 ns, fast hold -0.237 ns

The three failing endpoints are lane feedthroughs. On the worst,
``win_w_in[45]`` to ``win_e_out[45]``, the input buffer takes 0.19 ns, the
hop multiplexer (an inverter and an ``sg13g2_o21ai_1``, which the kit offers
in one size only) 0.39 ns and two buffers 0.42 ns. The path-delay check
subtracts the 0.26 ns setup uncertainty from the 13.4 ns bound as well, so
the column has 1.14 ns for the feedthrough, not the 1.4 ns of the budget.
That is kept as it is, because it errs on the safe side for the flat path.

Earlier in the same run the SRAM read paths had +0.05 ns with four wire
buffers each. Fixing the capture registers in the rows under each SRAM's pin
edge (the bank captures in the channel between the two banks) raised them to
+1.1 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS (ns)
     - Slow TNS (ns)
     - Fast hold (ns)
     - Cell area incl. macros (um2)
   * - Global placement
     - -0.408
     - -3.34
     - -0.243
     - 639,912
   * - Timing repair
     - -0.013
     - -0.02
     - -0.243
     - 643,920
   * - Detailed placement
     - -0.015
     - -0.03
     - -0.237
     - 643,920

Hold is not repaired before the clock tree. Nothing was extracted, and no
``signoff`` timing was run on this database.
