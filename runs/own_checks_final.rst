Own checks on the final layout of both levels
=============================================

``make flat-timing clock-tree port-table`` on ``build/column/final.v`` and
``build/array/final.v`` with the flow's SPEF of each level (the kit's
extraction rules, nominal only, so the same parasitics serve the slow and fast
corners), with the column netlist and SPEF read for each of the four
instances.

Flat timing::

    flat func slow: setup WNS -0.589 ns TNS -4.010 ns, hold WNS 0.068 ns TNS 0.000 ns
    flat func fast: setup WNS 2.439 ns TNS 0.000 ns, hold WNS -0.012 ns TNS -0.021 ns
    flat shift slow: setup WNS 6.695 ns TNS 0.000 ns, hold WNS 0.068 ns TNS 0.000 ns
    flat shift fast: setup WNS 7.883 ns TNS 0.000 ns, hold WNS -0.012 ns TNS -0.021 ns

The flat setup miss is the array's own (the slot register to sample buffer 0), the
same figure as the array's flow reports, so the column boundary adds no
setup miss in context. The fast hold miss of 12 ps is on the array's
``so_ready`` input into the ``so_`` output register.

Clock tree over every register of both levels:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Slow
     - Fast
   * - Insertion delay over both levels
     - 5.1 ns
     - 4.230 ns
     - 1.936 ns
   * - Skew over both levels
     - 0.6 ns
     - 0.908 ns (miss)
     - 0.412 ns
   * - Insertion inside each column
     - 2.3 ns
     - 2.22 ns
     - 1.03 ns
   * - Skew inside each column
     - 0.25 ns
     - 0.389 ns (miss)
     - 0.197 ns
   * - Array pin to the column pins
     - 2.5 ns
     - 2.009 ns
     - 0.905 ns
   * - Spread of the column pins
     - 0.1 ns
     - 0.014 ns
     - 0.015 ns

The column skew comes from the routed column tree (see the first pass
record), and the two-level skew adds the array's own registers, which sit
later than the columns' mean latency at slow. Both stand in the pending list.

``make tm2-spacing`` on ``build/array/final.gds`` passed: the TopMetal2 straps
are 4 um wide, so no line is wider than 5 um and TM2.bR has nothing to hold.
The summed IR drop was not run, because the array's signoff run, whose ir
results it reads, has not been made.
