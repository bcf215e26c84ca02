Full signoff run of the column, third pass
==========================================

``signoff run signoff/column.toml -j 5 --record`` on the column of the third
pass (``build/column/final.odb`` and ``final.gds``). It took about 23 minutes and
ended in ``SIGNOFF PASS`` with 28 checks passed, DRC and LVS among them.
Frozen, rebuilt, levels, goals, faults and record had nothing to judge at this
level.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells placed
     - 27,978 (20,754 at synthesis)
   * - Cell area, utilization of the core
     - 383,248 um2, 62.2%
   * - Setup at slow, func (worst)
     - +0.015 ns
   * - Hold at fast, func and shift
     - +0.073 ns
   * - Setup in shift at slow
     - +6.355 ns
   * - Clock latency and skew at slow (sign-off's figures)
     - 2.061 ns, 0.182 ns
   * - Port register skew, clock pin slew
     - 0.105 ns, 99 ps
   * - Power on the workload
     - 25.0 mW
   * - Static IR drop
     - 0.062%
   * - Coverage, lines and branches
     - 98.7%, 98.1%
   * - Mutants killed, all and in control
     - 100% (30 of 30), 80% (16 of 20)
   * - Router violations, DRC, LVS
     - 0, clean, clean

The lane feedthroughs now meet their bound, which carries the setup
uncertainty (15.824 ns with the reference pin's arrival). The two control
survivors are those of the context write path described in ``mutants``.

The figures of this run are in ``runs/signoff.csv``.
