Own checks on the final layout, third pass
==========================================

``make flat-timing port-table clock-tree tm2-spacing ir-sum scan-shift reset-x
antenna-strict`` on ``build/column/final.v`` and ``build/array/final.v``. The
timing checks read sign-off's extraction of each level (the column's SPEF once
for each of the four instances), from the full signoff runs of this pass.

Flat timing across both levels:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Result
   * - func, slow
     - +0.096
     - +0.187
     - pass
   * - func, fast
     - +2.735
     - +0.045
     - pass
   * - shift, slow
     - +6.474
     - +0.187
     - pass
   * - shift, fast
     - +7.909
     - +0.045
     - pass

Clock tree over every register of both levels:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Slow
     - Fast
   * - Insertion delay over both levels
     - 5.1 ns
     - 4.036 ns
     - 1.763 ns
   * - Skew over both levels
     - 0.6 ns
     - 0.260 ns
     - 0.128 ns
   * - Insertion inside each column, from its pin
     - 2.3 ns
     - 1.957 ns
     - 0.900 ns
   * - Skew inside each column
     - 0.25 ns
     - 0.210 ns
     - 0.108 ns
   * - Array pin to the column pins
     - 2.5 ns
     - 2.079 ns
     - 0.863 ns
   * - Spread of the column pins
     - 0.1 ns
     - 0.050 ns
     - 0.019 ns

Every item passes. The SDC sets no clock transition limit, so the clock pin
slew is judged only by signoff (99 ps in the column, 66 ps in the array).

Other checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Per-port table in func, second budget set (``runs/port_table_third.rst``)
     - 35 of 41 rows pass; five lane feedthrough rows take 1.442 to 1.536 ns
       against 1.40 ns, and ``ctx_switch_id`` reaches ``u_column_0`` at
       3.349 ns against 3.20 ns (listed). ``core_rst_n`` now takes 2.769 ns
   * - Per-port table in shift, tester's budget
     - pass, 33 rows
   * - Scan shift of the 0011 pattern on the final netlists
     - pass, 8 column chains of 264 and 265 flip-flops, 8 core chains of 1,281
       to 1,286 through the four columns and the ``reg_clk`` chain of 93
   * - Four-state reset, RTL and synthesized netlists
     - pass, no control output unknown after reset
   * - TopMetal2 spacing (TM2.bR), power straps included
     - pass, no TopMetal2 line wider than 5 um
   * - Summed static IR drop, array at the column pins plus the column's own
     - pass, 0.92 mV (VDD) and 0.78 mV (VSS), 0.08% of 1.2 V against 3%
   * - Stricter antenna deck on the array's GDS (20 minutes, four threads)
     - pass, every marker is of Ant.b at a ratio of at most 212.4 against
       200 (two gate pairs in the array, one in the column), within the 220
       that may stand; the second pass had a gate pair at 553.9

Each of these scripts fails on its bad input in ``make own-checks-bad``,
including the new shift-mode table case.
