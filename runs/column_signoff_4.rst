Full signoff run of the column, fourth pass
===========================================

``signoff run signoff/column.toml -j 8 --record`` on the column of the fourth
pass (``build/column/final.odb`` and ``final.gds``, after the last ECO round).
It took about 23 minutes and ended in ``SIGNOFF PASS`` with 29 checks passed,
DRC and LVS among them. Frozen, rebuilt, levels and faults had nothing to
judge at this level, and record wrote the run's figures to
``runs/signoff.csv``::

   SIGNOFF PASS column: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Fourth pass
   * - Outline
     - 720 x 1,580 um
     - 678.24 x 1,680 um (1,139,443 um2, goal at most 1,150,000)
   * - Cells placed
     - 27,978
     - 28,647 (20,754 at synthesis)
   * - Utilization of the core
     - 62.2%
     - 63.1%
   * - Setup at slow, func (worst)
     - +0.015 ns
     - +0.019 ns
   * - Hold at fast, func and shift
     - +0.073 ns
     - +0.054 ns
   * - Setup in shift at slow
     - +6.355 ns
     - +6.448 ns
   * - Clock latency and skew at slow (sign-off's figures)
     - 2.061 ns, 0.182 ns
     - 2.088 ns, 0.237 ns
   * - Clock pin slew at typical
     - 99 ps
     - 115 ps
   * - Power on the workload, typical
     - 25.0 mW
     - 25.0 mW
   * - Static IR drop
     - 0.062%
     - 0.107%
   * - Coverage, lines and branches
     - 98.7%, 98.1%
     - 100%, 99.0%
   * - Mutants killed, all and in control
     - 30 of 30, 16 of 20
     - 30 of 30, 19 of 20
   * - DRC, LVS
     - clean, clean
     - clean, clean

The turned context memory routed with no router violation, and DRC and LVS
are clean on it (floorplan review, F1). The electrical check passes with the
new 1.0 ns data and 0.3 ns clock transition limits. The IR drop rose, with the
turned memory's supply pins now joined by stacked vias from the TopMetal1
straps alone, but it stays far below the column's 1.5% share.
