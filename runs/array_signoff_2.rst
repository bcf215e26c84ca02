Second full signoff run of the array
====================================

``signoff run signoff/array.toml -j 10 --record`` on the array rebuilt from its
clock tree step with the chain-end gates, the sample buffer clock delay and two
ECO rounds (``build/array/final.odb`` and ``final.gds``). It took 29.2 minutes
and ended in ``SIGNOFF FAIL`` with 26 checks passed, DRC and LVS among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells placed at the array level, over both levels
     - 12,514, 90,924
   * - Setup at slow and hold at fast, func (columns by their views)
     - +0.324 ns, +0.065 ns
   * - Clock latency and skew of the array's registers at slow
     - 3.795 ns, 0.096 ns
   * - Port register skew, clock pin slew at typical
     - 0.064 ns, 54 ps
   * - Power on the workload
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

    FAIL  gatesim      fail final/test=workload: fails from seed2: BENCH FAIL output sample 0 is 5dec929d, expected fba9f417 (core cycle 1516, 13194000 ps)
                       fail final/test=regport: fails from seed2: BENCH FAIL output sample 0 is 5dec929d, expected fba9f417 (core cycle 6772, 58921000 ps)
    FAIL  equiv        fail macros: 8 of 1756 macro inputs differ from the synthesised netlist: u_column_0/scan_in[0], ... and 3 more
    FAIL  rtl          error registers: 1 of 2208 registers' next states are undecided, with differences elsewhere: u_crossbar.in_flight[1]
                       fail macros: 8 of 1756 macro inputs differ from the RTL: u_column_0/scan_in[0], ... and 3 more
    OPEN  levels       fail cgra_column: build/signoff/column/report.json says OPEN

The chain-end gates did not clear the equivalence items, because the RTL
drives the first column's scan inputs from the ``scan_in`` ports rather than
tying them low. The fix belongs in the RTL (tie them low, as the layout now
gives them in functional mode) and is an RTL change after freeze, with these
items as its reason.

The two gate-level runs fail only from the second random start, and only on
the first two output samples. The same runs pass on the synthesized netlist,
and passed on the previous final netlist, whose only functional difference
was the missing chain-end gates, and equivalence finds no register of the
final netlist that differs from the synthesized one. The cause is not yet
found. A register that reset does not clear on the path of the first outputs,
which a different random assignment now reaches, is the suspect.

All three failures were added to ``signoff/pending`` after this run started.
``signoff run signoff/array.toml -j 6 --only equiv,rtl,gatesim`` with the
updated list then reported the three checks OPEN, with the same figures.
