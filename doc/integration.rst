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

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View
     - Made by
   * - GDS of the array
     - ``make final-array`` (``build/array/final.gds``)
   * - Column abstract (LEF) and Liberty at slow, typical and fast
     - ``make views-column``, each timing view written in an OpenROAD session
       with one corner loaded. The LEF gives each input pin the gate area of
       the cells behind it and each output the diffusion area of its driver,
       so that antenna repair at the array sees the column's gates
   * - Netlists and SPEF of both levels
     - ``make layout`` (``build/column/final.v``, ``build/array/final.v`` and
       their SPEF)
   * - Constraints
     - ``constraints/array_func.sdc`` and ``constraints/array_shift.sdc`` for
       the array, and the one column constraint set
       ``constraints/column_func.sdc`` and ``constraints/column_shift.sdc``
       for all four instances
   * - Column port budgets
     - the specification, section Port budgets, and the per-port table written
       by ``make port-table``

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
