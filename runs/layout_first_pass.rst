First pass to GDS on both levels
================================

Both levels were taken from placement through scan stitching, clock trees,
routing and fill to GDS (``make layout``, eight threads). The figures are the
flow's own: estimated wires up to detailed routing, and the kit's extraction
rules at the final stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Column slow WNS / TNS (ns)
     - Column fast hold (ns)
     - Array slow WNS / TNS (ns)
     - Array fast hold (ns)
   * - Placed
     - -0.015 / -0.03
     - -0.24
     - +0.687
     - -0.29
   * - Clock tree and repair
     - -0.032 / -0.17
     - +0.047
     - -0.074 / -0.07
     - +0.044
   * - Global route (no overflow)
     - -0.659 / -20.4
     - +0.003
     - -0.142 / -0.14
     - +0.014
   * - Detailed route (no violations)
     - -0.025 / -0.10
     - +0.040
     - -0.074 / -0.07
     - +0.039
   * - Column clock trim
     - -0.219 / -2.01
     - -0.091
     -
     -
   * - Final, extracted
     - -0.010 / -0.02
     - +0.005
     - -0.589 / -4.01
     - -0.066

Decisions taken in this pass, each from a report:

- A single tie-high cell drove 1,099 pins after synthesis and caused most of
  the column's first global-route overflow. Placement now gives each load its
  own tie cell.
- The stock global-route adjustments (0.65, 0.5 and 0.15) overflowed the
  column at the mouth of the bank channel. It routes clean with 0.5, 0.25,
  0.1 and 0.05 on Metal2 to Metal5.
- The tree builder left 0.3 to 0.4 ns of skew between gated and free branches
  in the column. A trim step after routing adds buffers ahead of early leaves
  (300 buffers on 129 leaves). It brought the routed skew from 0.444 ns to
  0.365 ns at slow, still above the plan's 0.25 ns, because its fixed 90 ps
  step overshoots some small gated leaves.
- At the array the builder spread the four column clock pins over 3.9 ns, so
  the trunk is now an H of placed buffers. The column pins arrive at 1.94 to
  1.95 ns, and the array's own registers at 3.14 to 3.29 ns, after ten delay
  buffers and the 1.362 ns of column latency taken from the column's slow
  Liberty.
- Once the tree exists, the timer adds the clock arrival at the input delay's
  reference pin to a lane feedthrough, but not the arrival of the output
  delay. The feedthrough bound is therefore 13.4 ns plus that arrival, with
  its reason written above it, so the column still has 1.4 ns less
  uncertainty for the feedthrough.
- 784 antenna diodes stand beside the columns' south-edge inputs and the
  gates that the columns drive.

What failed:

- The array misses setup by 0.589 ns on writes into sample buffer 0, through
  weak placement buffers, with the SRAM clock early, and hold by 0.066 ns on
  paths from the column outputs into the spine registers. A repair on the
  extracted wires was tried and stopped after about 15 minutes of detailed
  routing that did not converge, and it is not part of the flow.
- 28 column nets and 2 array nets still break antenna rules after routing.
- The array's final netlist named a trunk buffer and its net alike
  (``clock_trunk_0``), which stopped signoff's netlist reader. The trunk nets
  now carry a suffix of their own, and the array was rerun from the clock
  tree: 0 router violations, final slow WNS -0.589 ns (TNS -4.01 ns) and fast
  hold +0.009 ns.

Final cells: 28,086 in the column (138 diodes, 387,583 um2 of cells and
310,090 um2 of SRAMs, 63% of the core) and 12,368 in the array's own logic
(829 diodes, 227,381 um2).
