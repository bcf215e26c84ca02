Full signoff run of the array, third pass
=========================================

``signoff run signoff/array.toml -j 10 --record`` on the array of the third
pass (``build/array/final.odb`` and ``final.gds``), after the column's own run
had passed on its final layout. It took about 31 minutes, most of them in DRC,
and ended in ``SIGNOFF PASS`` with 30 checks passed, among them DRC, LVS,
equivalence with the synthesized netlist and with the RTL, the gate-level runs
from three random starts and from all ones, and ``levels``. Frozen, rebuilt,
faults and record had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells placed at the array level, over both levels
     - 12,612, 90,432
   * - Setup at slow and hold at fast, func (columns by their views)
     - +0.361 ns, +0.109 ns
   * - Setup in shift at slow
     - +6.488 ns
   * - Clock latency and skew of the array's registers at slow
     - 3.714 ns, 0.189 ns
   * - Port register skew, clock pin slew
     - 0.108 ns, 66 ps
   * - Power on the workload, both levels
     - 130.0 mW
   * - Static IR drop
     - 0.063%
   * - Coverage, lines and branches
     - 97.5%, 95.8%
   * - Mutants killed, all and in control
     - 96.7% (29 of 30), 90% (18 of 20)
   * - Router violations, DRC, LVS
     - 0, clean, clean

The equivalence items of the second pass passed once the RTL tied the first
column's scan inputs low. The gate-level runs that failed from the second
random start passed once the register-file and context word clocks ran during
reset. The mutant survivors are those described in ``mutants``.

The figures of this run are in ``runs/signoff.csv``.
