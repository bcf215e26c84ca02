Villarrica-CGRA integration notes
=================================

The array is delivered as one hardened block, ``cgra_array``, that contains
the four column instances and the 15 SRAM macros. The chip places it as a
rectangle with its sample input on the west edge, its sample output on the
east edge above the keep-out, and the register port, clocks, resets and test
pins on the south edge. The pins, registers and protocols are given in the
Villarrica-CGRA interface specification, and the floorplan and clocking in the
Villarrica-CGRA specification.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the final
layout of both levels and reads each one back. A view that does not read back
fails the target.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - View
     - File
     - Read back
   * - GDS of the array with the columns merged in
     - ``cgra_array.gds``
     - KLayout: one top cell ``cgra_array`` with four ``cgra_column``
       instances
   * - Column abstract
     - ``cgra_column.lef``
     - OpenROAD on the kit's technology LEF, with an antenna gate area on
       the inputs
   * - Column Liberty at slow, typical and fast
     - ``cgra_column_slow.lib``, ``cgra_column_typ.lib``,
       ``cgra_column_fast.lib``
     - OpenROAD, with a port for every pin of the abstract
   * - Netlists with scan
     - ``cgra_column.v``, ``cgra_array.v``
     - OpenSTA, linked under every SDC of the level
   * - Parasitics at slow, typical and fast
     - ``cgra_column_CORNER.spef``, ``cgra_array_CORNER.spef``
     - OpenSTA, with every loaded net annotated
   * - Constraints for each level, mode and corner
     - ``cgra_LEVEL_MODE_CORNER.sdc``
     - OpenSTA on the netlist and SPEF, with no unmatched object, a clean
       ``check_setup`` and every port at the slack it has on the layout
   * - Column port budgets, both sets, and the per-port table of the four
       instances in both modes
     - ``budgets/column_budgets.rst``, ``budgets/port_table_func.rst``,
       ``budgets/port_table_shift.rst``
     - not read back
   * - Flat timing across both levels at slow and fast, setup and hold
     - ``timing/flat_MODE_CORNER.rpt``
     - not read back

The LEF and Liberty views are copies of those that ``make views-column``
writes, each timing view in an OpenROAD session with one corner loaded. The
LEF gives each input pin the gate area of the cells behind it and each output
the diffusion area of its driver, so that antenna repair at the array sees
the column's gates.

The SPEF is one extraction of each level with the kit's rules, written at
every corner with the flow's capacitance spread (1.12 times nominal at slow,
0.88 at fast). The array's SPEF holds its own nets, and the column's SPEF is
read under each of ``u_column_0`` to ``u_column_3``. The array's constraints
time the columns by their Liberty view and name no object inside them.

The project's constraints count each port delay from the mean clock arrival
at the level's registers by a reference register pin, which needs a helper
outside the repository. The hand-off constraints are written out by OpenSTA
with that arrival added to every input delay and taken off every output
delay, late for ``-max`` and early for ``-min``, so a file holds the
arrivals of one corner, and its header lists them. A path-delay bound between
lane ports does not add the output side's arrival, so the column's
feedthrough bound comes out as the plain sum of 13.66 ns. The per-port table
and flat timing are added whether they meet their limits or not, and their
misses are those listed in ``signoff/pending``.

Nothing in ``build/`` is committed. Every view is rebuilt from the checkout by
``make``.

Clocks and resets
-----------------

``core_clk`` (8.70 ns) and ``reg_clk`` (40 ns) are asynchronous to each other
in functional mode. In scan shift both come from the tester at 40 ns. The
array balances its own registers against the columns' internal clock latency,
so the chip sees one insertion delay from the ``core_clk`` pin, and every port
budget counts from the mean clock arrival at the array's registers.

Both resets are active low and are synchronized inside the array, assertion
and release alike. Each must be held low for at least 200 ns with both clocks
running. During a core reset ``si_ready`` and ``so_valid`` are low and the
register port accepts no request.

Power and keep-out
------------------

The array's supply is on horizontal TopMetal2 straps that end on the west and
east edges of the block, where the chip's core ring must join them. The
static IR-drop limit of 3% per rail is shared as 1.5% inside the columns and
1.5% in the array, so the chip's own grid must keep its drop at the block
edges within the chip budget on top of that. The square at the southeast
corner is blocked on all layers and is left for the process monitor and the
thermal sensor. No wire of the array crosses it.

Test
----

Scan is full scan with eight core chains, threaded in series through the four
columns, and one chain on ``reg_clk``. ``scan_en`` and ``test_mode`` are held
at 1 during shift. Outside ``test_mode`` the ``scan_out`` pins are driven low.
The SRAM BIST ports are tied off in the wrappers and are not brought out.
