Villarrica-CGRA integration notes
=================================

The array is delivered as one hardened block, ``cgra_array``, which contains
the four column instances and the 15 SRAM macros. It takes samples from the
decimation front end on its west edge and delivers results to the downlink
framer from its east edge, above the keep-out. The register port, the clocks,
the resets and the test pins are on the south edge. The ports, registers and
protocols are given in the Villarrica-CGRA interface specification, and the
floorplan, budgets and clocking in the Villarrica-CGRA specification.

The constraints, the locked limits and the floorplan settings fix the
budgets, pitches, layers and chain counts given here. Every figure measured on
a layout names the run that gave it. The third pass had the column at
720 x 1,580 um and the die at 2,980 x 1,998 um. The present design, first built in
the fourth pass, turns the column's context memory (R90), which gives a
679.2 x 1,680 um column and a 2,816.8 x 2,124 um die. The release run is
that of release 1.5 (run record Release run 1.5), built from a clean
checkout with an empty build folder. Both levels pass sign-off, and every
own check passes. ``signoff/pending`` is empty: each column's registers
spread over 0.215 ns in context at slow, within the column's 0.25 ns share
of the clock budget (section Clocks), and the project's stricter antenna
deck finds 4 gates (2 in the top, 2 in the column) at ratios of 200.1 to
204.9, within the 220 that may stand.

Outline
-------

The views are drawn in R0, with the columns along the north edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 2,816.8 x 2,124 um (1.33:1), 5,982,883 um\ :sup:`2`
   * - Columns
     - ``u_column_0`` to ``u_column_3`` in R0, west to east, at
       x = 19.68 + 698.88c um, with their south edges at y = 420.84 um and
       19.68 um channels between them
   * - Margins outside the columns
     - 19.68 um west, 21.28 um east, 23.16 um north
   * - South band
     - y = 3.78 to 420.84 um, with the top's logic, the two sample buffers
       and the program memory (pins north, macros from x = 5.22 to
       2,071.14 um)
   * - Keep-out
     - 354 x 354 um at the southeast corner
   * - Routing layers
     - signals on Metal2 to TopMetal1, supply on TopMetal2

The die and the column positions are those of the release run's final DEF,
and its array floorplan log gives ``floorplan: own area 522874 um2, band
417.1 um at 50%, die 2817 x 2124 um, keep-out 354.0 um``.

Pins
----

Every signal pin lies on the west, east or south edge, and the north edge
carries neither pins nor a supply feed. Positions are pin centres in um from
the lower left corner of the die. Along an edge the pins alternate between the
two layers of that edge, in the order listed.

.. list-table::
   :header-rows: 1
   :widths: 11 37 7 13 12 20

   * - Edge
     - Ports, in order of rising coordinate
     - Pins
     - Layers
     - Pitch (um)
     - Range (um)
   * - west
     - ``si_valid``, ``si_ready``, ``si_data[0]`` to ``si_data[31]``
     - 34
     - Metal3, Metal5
     - 5.75 average
     - y = 218.0 to 407.8
   * - east
     - ``so_valid``, ``so_ready``, ``so_data[0]`` to ``so_data[31]``
     - 34
     - Metal3, Metal5
     - 1.26
     - y = 356.6 to 398.2
   * - south
     - ``scan_out[8]`` to ``scan_out[0]``, ``scan_in[8]`` to ``scan_in[0]``,
       ``test_mode``, ``scan_en``, ``core_rst_n``
     - 21
     - Metal2, Metal4
     - 8.57 average
     - x = 2,095.2 to 2,266.6
   * - south
     - ``core_clk``
     - 1
     - Metal4
     -
     - x = 2,271.84
   * - south
     - ``reg_clk``
     - 1
     - Metal4
     -
     - x = 2,275.20
   * - south
     - ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_ack``, ``reg_addr``,
       ``reg_wdata``, ``reg_rdata``, each bus from bit 0
     - 84
     - Metal2, Metal4
     - 2.09 average
     - x = 2,278.1 to 2,451.8

Signal pins are 1.0 um deep and 0.4 um wide, and the two clock pins 0.6 um
wide. West and east pins stand on the 0.42 um track grid and south pins on
the 0.48 um grid, so an average pitch is met by steps of whole tracks. The
``si_`` pins fill the west edge from 20 um above buffer 0 up to the columns'
10 um halo. The ``so_`` pins start 2 um above the keep-out and end below the
columns' halo (y = 410.84 um). The south pins fill the stretch from 20 um
east of the program memory to 10 um west of the keep-out, with the clocks in
its middle.

The positions are read from the release run's final DEF of the array, at the
first and last pin of each group, with the average pitch over the group
between them; the pins in between were not read one by one. The array's
floorplan check, run on the release run's placed array, finds all 175 pins on
their edges, the ``so_`` pins above the keep-out and the south pins between
the program memory (2,071.1 um) and the keep-out (2,462.8 um).

Keep-out
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Position
     - southeast corner, x = 2,458.96 to 2,812.96 um, y = 0 to 354 um
   * - Size
     - 354 x 354 um, a sixth of the die height
   * - Layers
     - placement blockage, and a routing obstruction on every routing and cut
       layer of the kit (Cont, Metal1 to Metal5, TopMetal1, TopMetal2 and the
       vias between them)
   * - Use
     - the die's process monitor and thermal sensor

No cell, wire or via of the array lies inside the square. The TopMetal2
straps below y = 354 um stop 2 um short of its west side (third pass), and
the sample output pins and their registers sit above it. The sensors are
reached from the south or east edge of the die.

Supply
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Nets
     - ``VDD`` and ``VSS``, one domain, 1.20 V nominal (1.08 V at slow)
   * - TopMetal2 straps
     - horizontal, 4.0 um wide, 50 um pitch for each net, ``VSS`` at
       y = 13.78 um and every 50 um above, ``VDD`` 25 um above each ``VSS``
       strap, up to the top of the core (y = 2,104 um)
   * - Feed
     - the strap ends on the west (x = 0) and east (x = 2,812.96 um) die
       edges, which carry the supply pins and where the chip's core ring
       joins them
   * - Straps south of the keep-out top
     - the seven straps of each net below y = 354 um end at the keep-out and
       carry supply pins on the west edge only
   * - TopMetal1 below the straps
     - vertical 4.0 um straps at 60 um pitch over the band, and a pair of
       3.0 um straps 2.0 um apart in every channel and both side margins,
       joining the columns' TopMetal1 supply pins
   * - TM2.bR
     - TopMetal2 lines wider than 5 um keep 5 um apart where they run side by
       side for more than 50 um. The straps are 4 um wide, so the rule applies
       only to chip wiring of over 5 um that runs beside them.
   * - Static IR-drop limit
     - 3% of the rail, shared as 1.5% inside each column (from its TopMetal1
       pins to its cells) and 1.5% in the array (from the die edge to the
       column pins and to the top's own cells), summed at every column

The chip's own grid must keep its drop up to the strap ends within the chip
budget on top of the 3%.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Static IR drop
     - Limit
     - Third pass
     - Release run
   * - Column, worst rail
     - 1.5%
     - 0.062% (column signoff run)
     - 0.067% (column signoff run, release run)
   * - Array, worst rail
     - 1.5%
     - 0.063% (array signoff run)
     - 0.126% (array signoff run, release run)
   * - Summed at the column pins
     - 3%
     - 0.08%, 0.92 mV on ``VDD`` and 0.78 mV on ``VSS`` (own checks)
     - 0.08%, 0.89 mV on ``VDD`` and 1.01 mV on ``VSS`` (own checks, release run)

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Clock
     - Functional
     - Shift
     - Relation
   * - ``core_clk``
     - 8.70 ns (115 MHz)
     - 40 ns
     - every register except the register port front end
   * - ``reg_clk``
     - 40 ns
     - 40 ns
     - asynchronous to ``core_clk`` in functional mode, so the chip need not
       balance it against ``core_clk``

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns for both clocks,
with a derate of 0.95 early and 1.05 late. Both clocks are timed with a
``sg13g2_buf_4`` at the pin, and clock paths are held to a transition of
0.3 ns. The crossings between the two clocks inside the array pass through
two-flop synchronizers or a held handshake and are bounded by 8.70 ns.

The array balances ``core_clk`` itself. An H-shaped trunk runs from the pin to
the four column clock pins, each column has its own tree, and the top's own
registers are delayed to the columns' mean internal latency. The chip's tree
therefore sees one insertion delay at the ``core_clk`` pin. The figures below
are those of the own clock-tree check over every register of both levels,
with SRAM clock pins counted for insertion and not for skew.

.. list-table::
   :header-rows: 1
   :widths: 28 10 14 14 17 17

   * - ``core_clk`` from the array pin
     - Limit
     - Third pass, slow
     - Third pass, fast
     - Release run, slow
     - Release run, fast
   * - Insertion delay to the latest register
     - 5.1 ns
     - 4.036 ns
     - 1.763 ns
     - 3.875 ns
     - 1.755 ns
   * - Skew over both levels
     - 0.6 ns
     - 0.260 ns
     - 0.128 ns
     - 0.287 ns
     - 0.150 ns
   * - Skew inside each column, from its pin
     - 0.25 ns
     - (not listed)
     - (not listed)
     - 0.215 ns
     - 0.119 ns

The figures are from the own clock-tree check of each pass (run records Own
checks on the final layout, third pass, and Release run 1.5). Sign-off's
clock check of the array signoff run, third pass, gives the mean arrival at
the port registers as 3.714 ns for ``core_clk`` and 0.456 ns for
``reg_clk`` at slow. For the release run they are 3.538 ns and 0.413 ns
(array signoff run, release run). Each column's ``core_clk`` pin drives only
a ``sg13g2_buf_16`` beside the pin, so the cell that drives the pin, the
array's trunk buffer here or the specification's ``sg13g2_buf_4`` in the
column's own constraint set, moves every register of the column by the same
delay (specification, section Boundary conditions).

The constraints limit the slew on clock paths to 0.3 ns. The array's
``core_clk`` pin drives only a ``sg13g2_buf_16`` beside the pin, from which
the trunk and a buffered branch to the array's register root start, so the
chip's tree sees one buffer input at the pin. Each column's ``core_clk`` pin
likewise drives only a ``sg13g2_buf_16`` beside it, which drives about 1 mm
of wire, 0.6 um wide, to the roots of the column's macro and register trees.
With the ``sg13g2_buf_4`` on the pin, the column alone under its own
constraint set has no clock pin over the limit in either mode at any corner:
the worst is 0.179 ns at slow, 0.152 ns at typical and 0.140 ns at fast. Over
both levels flat the worst pins are those of ``u_column_0`` at the same
figures, a register of the context unit at slow and a register tree leaf
buffer input at typical and fast (own clock-slew check, release run).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - Reset
     - Domain
     - Minimum low
     - Inside the array
   * - ``core_rst_n``
     - ``core_clk``
     - 200 ns (23 core cycles)
     - two-flop synchronizer, assertion and release alike, then one pipeline
       register in each column
   * - ``reg_rst_n``
     - ``reg_clk``
     - 200 ns (5 ``reg_clk`` cycles)
     - two-flop synchronizer, assertion and release alike

Both resets are active low and may be driven asynchronously. Each must be held
low for at least 200 ns with both clocks running, alone or together with the
other, and the minimum must not be shortened, because it carries the
handshake return with about 5 ns of margin. A domain enters and leaves reset
two or three edges of its own clock after the pin changes, and the columns
follow the top's core logic by one core cycle. A copy of each synchronized
reset reaches the other domain through its own synchronizer, and the register
port accepts a request only once the copy of the core reset has ended. The
two pins may be released in either order.

In ``test_mode`` every reset synchronizer and every column reset pipeline
register is bypassed, so the pins drive the resets directly. The tester holds
both pins at 1 during shift. The reset pins are timed from their own domain at
0 ns input delay, bounded by 8.70 ns and not checked for hold.

Port budgets
------------

Every port delay counts from the mean arrival of its clock at the array's
registers, so the insertion delay of the array's tree does not enter a budget. The chip
counts its side of a budget from a clock edge that arrives at its own
registers when the array's registers see theirs. An input budget is the time
that the chip may take from that reference to the pin, and an output budget
the time that it needs after the pin before its own capture edge. Minimum
delays are 0 ns at every port, so each side meets hold on its own. The
budgets are those of the array's functional and shift constraints and of the
array's locked sign-off limits.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Ports (functional mode)
     - Clock
     - Budget outside
     - Notes
   * - ``si_valid``, ``si_data`` in, ``si_ready`` out
     - ``core_clk``
     - 3.5 ns
     - adjacent front end
   * - ``so_ready`` in, ``so_valid``, ``so_data`` out
     - ``core_clk``
     - 4.35 ns
     - framer across the die
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 18 ns of 40 ns
     - register port
   * - ``scan_in[0]`` to ``scan_in[7]``
     - ``core_clk``
     - 4.35 ns
     - idle in functional mode, kept to the south-edge budget
   * - ``scan_in[8]``
     - ``reg_clk``
     - 18 ns
     - idle in functional mode
   * - ``core_rst_n``, ``reg_rst_n``
     - own domain
     - 8.70 ns bound, no hold
     - synchronized inside
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     - ``scan_out`` is then driven low and carries no path

In shift mode both clocks run at 40 ns from the tester, ``scan_en``,
``test_mode`` and both resets are held at 1, and every port has 16 ns of the
40 ns outside. The register port, ``scan_in[8]`` and ``scan_out[8]`` count
from ``reg_clk`` and every other port from ``core_clk``.

Every input is timed with a ``sg13g2_buf_4`` driving it and every output with
10 fF of load, with a data transition limit of 1.0 ns. The chip must drive
each pin at least as strongly and load it no more. The hand-off constraints
carry each budget with its reference arrival resolved to a number (Hand-off
views), so the chip's timer needs no helper to read them.

On the third pass, six rows of the per-port table in func missed the
column's budgets inside the array while flat timing across both levels met
them (run record Per-port table of the four column instances, third pass).
They lie between the columns and the top and change no port budget of the
array.

Scan
----

Scan is full scan, with nine chains that never mix clock domains. Each core
chain runs through the top's own flip-flops, then from ``scan_in[i]`` of
``u_column_0`` through each column in turn to ``scan_out[i]`` of
``u_column_3``, and leaves on ``scan_out[i]`` through a gate held by
``test_mode``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - Chain
     - Clock
     - Path
     - Length (flip-flops)
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[i]``, top, ``u_column_0`` to ``u_column_3``,
       ``scan_out[i]``
     - 1,305 to 1,310 (225 or 226 in the top, 270 or 271 in each column) on
       the release run, 1,281 to 1,286 (264 or 265 in each column) on the
       third and fourth passes (stitching reports, scan shift simulation)
   * - 8
     - ``reg_clk``
     - ``scan_in[8]``, register port front end, ``scan_out[8]``
     - 93 on the third and fourth passes and the release run (stitching
       report)

The column's chains of the release run are 270 or 271 flip-flops long (scan
shift simulation, release run). ``scan_en`` and
``test_mode`` are held at 1 during shift and at 0 in functional mode. In
``test_mode`` every clock gate is enabled and every reset synchronizer is
bypassed. Outside ``test_mode`` the ``scan_out`` pins are driven low. The
constraints have no capture mode. The SRAM BIST ports are tied off in the
wrappers and are not brought out, so the SRAMs are not tested through the
array's pins.

Power
-----

Power is sign-off's figure on the workload run (``test=workload``, the
four-tap complex FIR at one sample in and one out per cycle, 30,158.55 ns) in
functional mode at the typical corner (1.20 V, 25 C), with ``core_clk`` at
8.70 ns and ``reg_clk`` at 40 ns. The activity is annotated on every pin of
the top's netlist (43,038 pins on the release run).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Power
     - Run
   * - Array on the workload, both levels
     - 130.0 mW
     - array signoff run, third pass
   * - Four columns, each counted with the power of ``u_column_0``
     - 4 x 25.02 mW
     - column signoff run, third pass
   * - The top's three SRAMs
     - 6.85 mW
     - array signoff run, third pass, per-instance table
   * - The top's own standard cells
     - 23.04 mW
     - array signoff run, third pass, per-instance table
   * - Array on the workload, release run
     - 132.5 mW at typical
     - array signoff run, release run
   * - One column, release run
     - 25.83 mW at typical
     - column signoff run, release run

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
arrivals of one corner, and its header lists them. Every port keeps the
driving cell of the signed-off constraint set, the ``sg13g2_buf_4`` on the
column's ``core_clk`` among them, and the read-back compares each one. The
reference arrival of
the release run at slow is written in the header of ``cgra_array_func_slow.sdc`` that ``make handoff`` writes. A path-delay bound between lane ports does not add the
output side's arrival, so the column's feedthrough bound comes out as the
plain sum of 13.66 ns. The per-port table and flat timing are added whether
they meet their limits or not; on the release run both meet every limit.

Nothing in ``build/`` is committed. Every view is rebuilt from the checkout by
``make``. In the release run, ``make -j4 handoff`` took 267 s.

Estimates
---------

The following figures rest on a model rather than on a measurement of the
whole design.

- Power is computed at the typical corner only. Each column copy counts with
  the power of ``u_column_0``, which runs the same program with another
  trigger, taken from the column's own sign-off run. The SRAM share comes
  from the kit's SRAM Liberty at typical.
- The SRAM timing comes from the kit's Liberty models, which exist for every
  master used here at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
  (1.32 V, -55 C). The fast SRAM models are at -55 C while the standard
  cells' fast corner is at -40 C, so fast-corner hold at the SRAM pins pairs
  two temperatures.
- LVS compares each SRAM with its own GDS and checks its edge, so the inside
  of each SRAM is taken as the kit delivers it.
- Parasitics are one extraction with the kit's nominal rules, scaled by 1.12
  at slow and 0.88 at fast for maximum and minimum RC. The clock insertion and
  skew figures rest on that extraction.
- The array's sign-off times each column by its Liberty view. The paths
  inside and across the columns are timed by the own flat timing and per-port
  checks.

Not checked
-----------

- ``make handoff`` writes no abstract and no timing model of the whole array.
  The chip reads the array from its GDS, netlists and SPEF.
- Dynamic IR drop and electromigration were not checked.
- The joins of the chip's core ring to the strap ends, TM2.bR at those joins
  and the chip's own drop are outside the array's checks.
- No capture-mode or at-speed test timing is constrained, and the SRAMs are
  not reached by any test through the array's pins.
- The process monitor and thermal sensor are not part of the array, and their
  wiring into the keep-out was not checked.
