Release run 1.3: the column's clock balance in context and the diodes on the wire's line
========================================================================================

Release 1.2 (runs/clean_run_4.rst) left two items in ``signoff/pending``:
each column's register spread in context at slow, 0.252 ns against its
0.25 ns share (``make clock-tree``), and 4 gates above the allowed ratio of
220 under the stricter reading of the kit's antenna deck
(``make antenna-strict``). This record gives the causes read on the release
1.2 layout, the changes made for both, and one ``make signoff`` of the
release commit from a clean clone with an empty build folder.

Causes read on the release 1.2 layout
-------------------------------------

**Column skew in context.** Probes in ``sta`` on release 1.2's netlists and
sign-off parasitics at slow:

- Flat, in ``u_column_0``: the registers' clock arrivals from the array pin
  span 3.457 to 3.709 ns. The earliest (``u_context.queue_data``,
  ``g_bank[0].u_bank.load_data``) hang on the register tree
  (``delaybuf_23_core_clk`` to ``clkbuf_leaf_149_core_clk_regs``); the
  latest (``active_context`` and a lane hop register) hang on the macro tree
  behind the active-context clock gate, on leaves that the ECO round gave a
  trim buffer (``clock_trim_*``).
- The column alone, with its constraint set's ``sg13g2_buf_4`` on
  ``core_clk``: 2.104 to 2.340 ns, a spread of 0.236 ns.
- The column alone with a ``sg13g2_buf_16`` there, the cell of the array's
  clock trunk that drives the pin in context: 1.733 to 1.985 ns, a spread of
  0.252 ns, as in context.

So the column's tree balance, at global routing and in the ECO rounds,
worked with the constraint set's ``sg13g2_buf_4`` on a spread 0.016 ns
narrower than the array gives it.

**Strict antenna.** The column's final DEF routes ``xb_rdata[17]`` on Metal2
from the pin at the south edge about 100 um up to the input of the hold
buffer ``hold14523`` (``sg13g2_dlygate4sd3_1``, 0.109 um2 of gate). The diode
``port_diode_235`` stands 1.44 um beside that gate in the same row, and the
router joined it by a Metal3 jumper across the row. The strict reading counts
a diode only where it joins at or below the layer being etched, so the Metal2
wire is charged to the gate alone, with the array's Metal2 at the pin on top
(273.9 in ``u_column_3``, 223.9 in ``u_column_2``).

Changes
-------

- **In-context clock driver for the column's flow**
  (constraints/column_func.sdc, constraints/column_shift.sdc,
  flow/column/setup.tcl). The constraint set gives the ``core_clk`` pin the
  cell named in ``column_clock_driver`` where that variable is set, and the
  specification's ``sg13g2_buf_4`` elsewhere. The column's setup sets it to
  ``sg13g2_buf_16``, the array's trunk cell, so every flow session times
  and balances the tree with the driver that the pin has in context.
  Sign-off reads the ``sg13g2_buf_4``, and the views are written without
  drivers. The placement is release 1.2's byte for byte (same
  database), since the clock is ideal there.
- **Late leaves lose their balance buffer** (flow/column/eco.tcl). In each
  ECO round, ahead of the trim, a leaf more than 0.05 ns above the 98th
  percentile of the leaf means whose driver is a balance buffer
  (``clock_route_*``, ``clock_trim_*``, ``clock_delay_*``) loses that
  buffer. Its registers go back on the net ahead of it, and that net is
  routed again.
- **Second repair at global routing sizes and swaps only**
  (flow/route.tcl, both levels). It follows the hand removal of buffer
  chains.
- **Full global route where an incremental round leaves overflow**
  (flow/route.tcl, both levels). The round's error is caught and logged
  (``route: incremental routing left overflow``), and every net is routed
  again with the first route's congestion iterations and a report of its
  own.
- **Diodes on the wire's line** (flow/lib/kit.tcl, ``diode_toward_pin``).
  Each diode beside a gate that an input pin drives goes in the row next to
  that gate on the pin's side, with its pin under the gate's pin (or, for a
  pin beside the gate's row, next to the gate on the pin's side). The
  legalizer moves it to the nearest free site.

Builds that did not end
-----------------------

Each ran as a clean clone with an empty build folder, as a release run would,
and each stage line below is from its make log.

- **bd29685** (the clock driver in the constraint set itself) and **2279fb4**
  (the same with the diodes on the wire's line). Both stopped in the
  column's global routing stage, in the second ``repair_timing``, after
  ``route: 41 buffers in chains removed``. The make log ends in the middle
  of the first repair's table, since the log is written behind the crash.
  The stage, run again by hand on the same clock-tree database, printed::

     Signal 11 received
      2# sta::Sta::vertexWorstSlackPath(sta::Vertex*, sta::RiseFall const*, sta::MinMax const*)
      9# rsz::Rebuffer::rebufferPin(sta::Pin const*)
     10# rsz::BufferMove::doMove(sta::Path const*, float)
     11# rsz::RepairSetup::repairEndpoint(sta::Pin*, sta::Delay, float)

  The build of b9efe33 had stopped in the same repair with the same frames.
  The chains are cut out by odb, behind the resizer, so the second repair
  no longer rebuffers.
- **3547c5d**, two clones as above, and its stage by hand on the same
  database. The second repair passed (1 endpoint), and the routing round
  after the hold repair (10 hold buffers) stopped::

     [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

  The full route of the same design at the start of the stage had no
  overflow on any layer (Metal2 62.8% used) in 14 s. Such a round is now
  followed by a full route.
- **b3099d0** (the diodes beside their gates, as in release 1.2). The round
  after the hold repair again left overflow, and the full route after it had
  none. After the strict-antenna diodes, the router's own antenna repair
  found 108 violations, put in 37 jumpers and 102 diodes, and stopped in its
  incremental route::

     [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

  Its congestion was not read. The clone of 0387a03 beside it (the diodes
  on the wire's line) found 107, put in 37 jumpers and 101 diodes, then 3
  jumpers and 3 diodes, and ended with none.
- **0387a03** (b3099d0 with the diodes on the wire's line) ran to the
  column's final database, and was stopped by hand during the column's
  sign-off, since ``signoff run --early`` in the CI dry run of b3099d0 had refused its
  constraint set::

     fail driver/func: core_clk: driven by sg13g2_buf_16, and the specification has sg13g2_buf_4

  Sign-off's ``sdc`` check allows a port driver of drive 8 at most, and a
  named entry in the configuration can only tighten the one for every port.
  The constraint set now keeps the ``sg13g2_buf_4`` for sign-off, and the
  flow's sessions give the pin the in-context cell (e1fbc42). Their flow
  sessions read the same constraints, and the clone of e1fbc42 matched
  0387a03's stage lines to the digit through the first ECO round's
  extraction, where it was stopped by hand to give its threads to the next
  build.

Readings on the column of 0387a03
---------------------------------

- The flow's final report at slow (the flow's extraction, the in-context
  driver) gave the registers 1.632 to 1.898 ns, a skew of 0.266 ns; release
  1.2's column gave 0.226 ns there with its ``sg13g2_buf_4``.
- ``make clock-tree``'s script, run at slow on that column's final netlist
  and the flow's extraction, with release 1.2's array, read each column's
  skew as 0.274 ns.
- The column alone in ``sta`` with the ``sg13g2_buf_16`` gave 1.735 to
  2.009 ns (0.273 ns). The latest leaf, behind the route-stage balance
  buffer ``clock_route_0_6314623`` (7 registers), stood at 2.007 ns, 0.083 ns
  above the 98th percentile of the leaf means (1.924 ns) and 0.069 ns above
  any other leaf. The earliest leaves were at 1.735 to 1.750 ns.

So the balance, given the in-context driver, left one leaf that a balance
buffer had taken too far, and that leaf alone set the spread. The ECO rounds
now take such a buffer off (3944864). Run by hand to the point after that
step on 0387a03's database ahead of its first ECO round (5_3_post), the
rule took off one buffer, whose input net is
``clknet_leaf_140_core_clk_regs``.

Release run 1.3
---------------

``make signoff`` started at 23:31 UTC on a clean clone of commit
``3944864``, with the specification's lock beside it and an empty build
folder. No database of an earlier build was copied in. The clone of e1fbc42
ran beside it until 00:07 UTC.

- **Column.** Synthesis to GDS and views took 87 minutes (23:31 to
  00:58 UTC). The placement database is release 1.2's byte for byte, and
  the clock-tree database that of 0387a03 and e1fbc42 byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS / TNS (ns)
     - Fast hold (ns)
   * - Clock tree (skew 0.341 ns, as on 1.2; the insertion is 0.35 ns
       shorter with the in-context driver)
     - -0.064 / -0.25
     - +0.031
   * - Global route: leaf balance (339 buffers, skew 0.172 ns after it),
       repair, one full route after the hold repair's round left overflow,
       then 140 SRAM and 292 input diodes, and the router's own antenna
       repair (37, 3 and 1 jumpers, 101, 3 and 1 diodes)
     - -0.062 / -0.07
     - -0.038
   * - Detailed route, extracted (0 violations, 0 antenna violations)
     - -0.338 / -1.00
     - -0.001
   * - First ECO round: 1 balance buffer taken off, 61 leaves trimmed;
       extracted (skew 0.206 ns)
     - +0.021 / 0
     - +0.043
   * - Second ECO round: none taken off, 6 leaves trimmed; extracted
     - -0.008 / -0.01
     - +0.042
   * - Last round (8 drive buffers, 4 cells resized, 19 + 2 buffers made
       ``sg13g2_buf_8``), final with the flow's extraction (skew 0.191 ns)
     - -0.001 / 0
     - +0.042

- **Column sign-off** (00:58 to 01:23 UTC)::

     SIGNOFF PASS column: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - Setup slack, slow
     - +0.041 ns (``g_lane[3].u_east_hop.drive`` to ``win_e_out[62]``)
     - +0.006 ns
   * - Hold slack, fast
     - +0.069 ns
     - +0.064 ns
   * - Placed cells
     - 28,777
     - 28,915
   * - Mean clock arrival and skew at slow (column alone, with the
       specification's ``sg13g2_buf_4``)
     - 2.053 ns, 0.213 ns
     - 2.078 ns, 0.226 ns
   * - Worst SRAM input slew, slow
     - 0.579 ns against 0.595 ns
     - 0.573 ns
   * - Static IR drop
     - 0.068%
     - 0.068%
   * - Power on the workload, typical
     - 24.91 mW
     - 25.22 mW
   * - Coverage, lines and branches
     - 100% and 99.0%
     - the same
   * - Mutants, all and control
     - 30 of 30 and 19 of 20
     - the same
   * - DRC, LVS
     - clean
     - clean

- **Array.** Synthesized at the start of the run, it went from floorplan to
  GDS in 49 minutes (00:58 to 01:47 UTC), on the column's new views. Its
  clock step read the columns' internal latency as 1.611 ns, put the
  register root 1,033 um from the port behind 4 branch buffers, and gave
  the column pins 1.849 to 1.862 ns at slow (spread 0.013 ns), with 11
  delay buffers taking the array's registers to 3.493 ns against the
  columns' 3.466 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS / TNS (ns)
     - Fast hold (ns)
   * - Placed
     - +0.133 / 0
     - -0.182
   * - Clock tree
     - -0.063 / -0.46
     - +0.054
   * - Global route, repaired
     - +0.743 / 0
     - +0.054
   * - Detailed route, extracted
     - +0.558 / 0
     - +0.023
   * - ECO rounds, extracted
     - +0.558 / 0
     - +0.055
   * - Final (flow's extraction)
     - +0.558 / 0
     - +0.051

The array's sign-off run (01:51 to 02:26 UTC) ended::

   SIGNOFF PASS array: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - Setup slack, func, slow
     - +0.696 ns (``so_ready`` to ``so_data[14]``)
     - +0.527 ns
   * - Hold slack, fast
     - +0.063 ns
     - +0.082 ns
   * - Shift setup, slow
     - +6.755 ns
     - +6.999 ns
   * - Placed cells (top)
     - 13,787
     - 13,777
   * - Mean clock arrival at the port registers, slow
     - ``core_clk`` 3.463 ns, ``reg_clk`` 0.411 ns
     - 3.469 ns, 0.409 ns
   * - Static IR drop
     - 0.125%
     - 0.164%
   * - Power on the workload, typical
     - 129.0 mW
     - 130.3 mW
   * - Coverage, lines and branches
     - 97.9% and 96.1%
     - the same
   * - Mutants, all and control
     - 29 of 30 and 18 of 20
     - the same
   * - DRC, LVS
     - clean
     - clean

``make antenna-strict``, run on the release run's array GDS beside the
array's sign-off (24.0 minutes), found no marker above the allowed ratio of
220 over the metal layers::

   build/array/final.gds (cgra_array): stricter antenna deck, 4 threads, 24.0 min, log build/own/antenna/antenna.log
   PASS no antenna marker

Release 1.2 had 4 gates above 220 (worst 273.9) and 2 more marked at 214.8
or less. The same deck, run by hand on release 1.2's column GDS alone,
found no marker (10.3 minutes): those gates were marked only in the array.

Own checks
~~~~~~~~~~

``make -k own-checks`` followed the array's sign-off in the same
``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 1.2
   * - Flat timing, func
     - setup +0.456 ns at slow, hold +0.042 ns at fast (PASS)
     - +0.308 ns, +0.010 ns
   * - Flat timing, shift
     - setup +6.741 ns at slow, hold +0.042 ns at fast (PASS)
     - +6.987 ns, +0.010 ns
   * - Per-port table
     - func 41 of 41 rows, shift 33 of 33 (PASS); worst lane feedthrough
       1.216 ns against 1.40 ns (doc/port_table.rst)
     - 41 of 41, 33 of 33; 1.223 ns
   * - Clock tree at slow
     - 3.720 ns over both levels, skew 0.272 ns; each column's skew
       0.206 ns against 0.25 ns; column insertion 1.867 to 1.871 ns; array
       pin to the column pins 1.850 ns, spread 0.062 ns (PASS)
     - FAIL: column skew 0.252 ns; 3.759 ns, 0.303 ns; 1.913 to 1.923 ns;
       1.836 ns, 0.040 ns
   * - Clock tree at fast
     - 1.714 ns, skew 0.164 ns, column skew 0.133 ns, spread 0.029 ns
       (PASS)
     - 1.716 ns, 0.179 ns, 0.145 ns, 0.027 ns
   * - Clock slew, func and shift
     - worst 0.286 ns at slow, 0.233 ns at typical and 0.197 ns at fast,
       each at ``u_column_2/clkbuf_0_core_clk/A`` (PASS)
     - 0.279, 0.227 and 0.191 ns
   * - TopMetal2 spacing (TM2.bR)
     - no TopMetal2 line over 5 um wide (PASS)
     - the same
   * - Summed static IR drop
     - 1.01 mV on ``VDD`` and 0.94 mV on ``VSS``, 0.08% (PASS)
     - 1.01 mV on each, 0.08%
   * - Scan shift
     - 8 column chains and 9 array chains shift (PASS)
     - the same
   * - Four-state reset
     - no control output unknown after reset (PASS)
     - the same

``make signoff`` exited 0 after 12,049 s (23:31 to 02:52 UTC).

A flat probe at slow, run by hand on the release run's column (the flow's
extraction) with release 1.2's array before the array was rebuilt, had read
each column's skew as 0.206 ns, and 0.133 ns at fast.

The flat hold margin at fast rose from +0.010 to +0.042 ns, and the column's
setup slack at sign-off from +0.006 to +0.041 ns, on a lane output.

``make -j4 handoff`` followed, took 279 s, and every view read back
(exit 0).


