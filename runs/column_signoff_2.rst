Full signoff runs of the column, second pass
============================================

``signoff run signoff/column.toml -j 6 --record`` on the column of the second
pass (``build/column/final.odb`` and ``final.gds``), three times.

The first run was made on the column before its ECO stage. It took 25.6
minutes and passed 24 checks, with DRC and LVS among them. Antenna and clock
slew now passed, so their pending rows failed as stale. Two SRAM address
pins were over their slew limit at slow (0.660 ns against 0.595 ns), one
fanout buffer was over its capacitance limit (329 fF against 300 fF), and two
lane feedthroughs missed their path-delay bound by up to 0.029 ns.

The ECO stage then buffered the two SRAM pins, sized up the fanout buffer and
sized the cells of the feedthrough. The second run, on the final layout, met
every electrical item, and its checks failed only on the stale pending rows. The third run, after the pending list was brought
up to date, took 19.6 minutes and ended in ``SIGNOFF OPEN`` with 27 checks
passed and only ``slack`` open::

    OPEN  slack        41 of 42 items passed
            fail output_setup/func/slow_1p08V_125C: -0.029869 ns (at least 0), win_e_in[13] to win_w_out[13]; 1 of 203 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells placed
     - 28,069 (20,877 at synthesis)
   * - Cell area, utilization of the core
     - 387,846 um2, 62.6%
   * - Setup at slow, func (worst)
     - -0.030 ns, one lane feedthrough; every register path met
   * - Hold at fast, func and shift
     - +0.071 ns
   * - Setup in shift at slow
     - +6.570 ns
   * - Clock latency and skew at slow (sign-off's figures)
     - 2.161 ns, 0.187 ns
   * - Port register skew, clock pin slew at typical
     - 0.102 ns, 82 ps
   * - Power on the workload
     - 24.9 mW
   * - Static IR drop
     - 0.039%
   * - Coverage, lines and branches
     - 98.7%, 98.1%
   * - Mutants killed, all and in control
     - 96.7% (29 of 30), 70% (14 of 20)
   * - Router violations, DRC, LVS
     - 0, clean, clean

The feedthrough miss comes from its bound. The constraint allows
5.5 + 1.4 + 6.5 = 13.4 ns from ``win_e_in`` to ``win_w_out``, but the timer
takes the 0.26 ns clock uncertainty off a path-delay bound between clocked
ports, so the column is held to 1.14 ns of feedthrough where the
specification plans 1.4 ns. The lane hop's o21ai has no larger size in the
library. The bound is left as it is for this pass, because any change to the
column constraints rebuilds both levels from the floorplan. The miss is
listed in ``signoff/pending``.

The figures of the last run are in ``runs/signoff.csv``.
