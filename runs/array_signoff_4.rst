Full signoff run of the array, fourth pass
==========================================

``signoff run signoff/array.toml -j 8 --record`` on the array of the fourth
pass, after its last round, with the column's final views and GDS. It took
about 32 minutes and ended::

   SIGNOFF FAIL array (not signed off): 28 passed; failed: equiv, rtl;
   not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Fourth pass
   * - Die
     - 2,980 x 1,998 um
     - 2,812.96 x 2,124 um (5,974,727 um2, goal at most 6,020,000)
   * - Cells placed (own)
     - 12,612
     - 13,576
   * - Setup at slow / hold at fast
     - +0.361 / +0.109 ns
     - +0.317 / +0.067 ns
   * - Mean clock arrival at the port registers, core_clk and reg_clk, slow
     - 3.714, 0.456 ns
     - 3.596, 0.413 ns
   * - Power on the workload, typical
     - 130.0 mW
     - 129.1 mW
   * - Static IR drop
     - 0.063%
     - 0.128%
   * - Coverage, lines and branches
     - 97.5%, 95.8%
     - 97.9%, 96.1%
   * - Mutants killed, all and in control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - DRC, LVS, levels
     - clean, clean, pass
     - clean, clean, pass

The two failures have one cause::

   fail macros: 24 of 1756 macro inputs differ from the synthesised netlist:
   u_column_3/scan_in[0], u_column_3/scan_in[1], ... and 19 more
   note: compared only with scan_en = 0

The array's clock step gates each chain end into a column with ``scan_en``
unless a column drives it, so that a column's scan inputs hold still outside
shift. With the boundary buffers, the chain link from one column's
``scan_out`` to the next column's ``scan_in`` is driven by a buffer, so it was
gated too (32 gates, against 8 on the third pass). With ``scan_en`` held at 0,
those 24 inputs are 0 in the layout and the previous column's ``scan_out`` in
the netlist. The chains still shift (scan shift simulation). The ``rtl``
check also leaves the next state of ``u_crossbar.in_flight[1]`` undecided,
with these differences elsewhere. The fix is to treat a boundary buffer of a
column output as the column in that rule, and to rebuild the array from its
clock step. It was not made in this pass, and the three items stand in
``signoff/pending``.

The fix was made afterwards (commit 43ff381), and the release run's array
passes ``equiv`` and ``rtl`` with 8 chain-end gates (runs/clean_run_2.rst).
The same record corrects this pass's count of boundary buffers.
