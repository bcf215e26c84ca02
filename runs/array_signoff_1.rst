First full signoff run of the array
===================================

``signoff run signoff/array.toml -j 8 --record`` on the array of the second
pass (``build/array/final.odb`` and ``final.gds``, with the column's final
GDS, LEF and Liberty views of the second pass). It took 27.6 minutes, nearly
all of it in DRC, and ended in ``SIGNOFF FAIL`` with 27 checks passed.

Passed: lock, size, design, placement, structure, grid, antenna, crossings,
parasitics, slack, electrical, corners, clocks, coverage, constrained,
exceptions, sdc, bench, power, macros, gatesim, ir, routing, lvs, mutants,
drc and goals. The column is a black box in DRC and LVS, judged by its own
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells placed at the array level, over both levels
     - 12,511, 90,924
   * - Setup at slow and hold at fast, func (column by its Liberty views)
     - +0.229 ns, +0.070 ns
   * - Clock latency and skew of the array's registers at slow
     - 3.807 ns, 0.092 ns
   * - Port register skew, clock pin slew at typical
     - 0.065 ns, 53 ps
   * - Power on the workload (columns inside their macro figure)
     - 129.7 mW
   * - Static IR drop
     - 0.051%
   * - Coverage, lines and branches
     - 97.5%, 95.8%
   * - Mutants killed, all and in control
     - 96.7%, 90%
   * - Router violations, DRC, LVS
     - 0, clean, clean

Failed and open, with the tool's own lines::

    FAIL  equiv        fail macros: 8 of 1756 macro inputs differ from the synthesised netlist: u_column_0/scan_in[0], ... and 3 more
    FAIL  rtl          error registers: 1 of 2208 registers' next states are undecided, with differences elsewhere: u_crossbar.in_flight[1]
                       fail macros: 8 of 1756 macro inputs differ from the RTL: u_column_0/scan_in[0], ... and 3 more
    OPEN  levels       fail cgra_column: build/signoff/column/report.json says OPEN

The core chains end on the first column's scan inputs, so with ``scan_en``
held at 0 these inputs carried functional register values. The array flow
then put an AND with ``scan_en`` ahead of each of the eight inputs at the
clock tree step, on the reading that the RTL ties them low, and the array was
rebuilt from that step for the second full run. That reading was wrong: the
RTL drives the first column's scan inputs straight from the ``scan_in``
ports, so the inputs still differ (see the second run). ``[[inserted]]``
names only ports of the netlist, so the eight pins cannot be listed there.
The undecided register is reported beside those differences.

An earlier start of this run failed ``crossings`` on the shift-mode entry for
``core_rst_n`` and ``reg_rst_n``, which matched nothing once the shift
constraints held both resets inactive. The entry was removed before this run.
