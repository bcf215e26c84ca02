Own checks on the final layout, second pass
===========================================

``make flat-timing clock-tree port-table scan-shift reset-x tm2-spacing ir-sum
antenna-strict`` on ``build/column/final.v`` and ``build/array/final.v``. The
timing checks read sign-off's extraction of each level (the column's SPEF once
for each of the four instances), from the last full signoff run of each level.

Flat timing across both levels:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Result
   * - func, slow
     - +0.146
     - +0.204
     - pass
   * - func, fast
     - +2.585
     - +0.017
     - pass
   * - shift, slow
     - +6.372
     - +0.204
     - pass
   * - shift, fast
     - +7.874
     - +0.017
     - pass

The column's lane feedthrough that misses its own bound in the column's
signoff run meets timing in context, since the real neighbours leave more
than the budget.

Clock tree over every register of both levels:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Slow
     - Fast
   * - Insertion delay over both levels
     - 5.1 ns
     - 4.128 ns
     - 1.802 ns
   * - Skew over both levels
     - 0.6 ns
     - 0.213 ns
     - 0.124 ns
   * - Insertion inside each column, from its pin
     - 2.3 ns
     - 2.027 ns
     - 0.928 ns
   * - Skew inside each column
     - 0.25 ns
     - 0.177 ns
     - 0.107 ns
   * - Array pin to the column pins
     - 2.5 ns
     - 2.102 ns
     - 0.875 ns
   * - Spread of the column pins
     - 0.1 ns
     - 0.036 ns
     - 0.017 ns

Every item passes. The SDC sets no clock transition limit, so the clock pin
slew is judged only by signoff's 150 ps at typical (82 ps in the column, 53 ps
in the array).

Other checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Per-port table, second budget set (``runs/port_table_second.rst``)
     - 40 of 41 rows pass; ``core_rst_n`` reaches ``u_column_2`` at 3.593 ns
       against 3.20 ns (listed)
   * - Scan shift of the 0011 pattern on the final netlists
     - pass, 8 column chains of 264 and 265 flip-flops, 8 core chains of 1,281
       to 1,286 through the four columns and the ``reg_clk`` chain of 93
   * - Four-state reset, RTL and synthesized netlists
     - pass, no control output unknown after reset
   * - TopMetal2 spacing (TM2.bR), power straps included
     - pass, no TopMetal2 line wider than 5 um
   * - Summed static IR drop, array at the column pins plus the column's own
     - pass, 0.59 mV (VDD) and 0.63 mV (VSS), 0.05% of 1.2 V against 3%
   * - Stricter antenna deck on the array's GDS (24 minutes, four threads)
     - fail, one gate pair at a column input near (948.2, 400.6) at a ratio
       of 553.9 against 200 (listed); the first pass's layout had 66 such gate
       areas, 62 of them inside the column

Each of these scripts fails on its bad input in ``make own-checks-bad``.
