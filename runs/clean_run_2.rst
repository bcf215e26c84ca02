Release run: make signoff at 26556c3
====================================

Before the run
--------------

Three faults in the array's flow were found and fixed ahead of this run, each
on the way to the chain-end fix that the fourth pass left open.

- **Chain-end gates (commit 8880c0a, amended as 43ff381).** The array's
  clock step gated every chain end into a column that a column does not
  drive, and the boundary buffer on each column's ``scan_out`` hid the column
  that drives the next column's ``scan_in``, so the 24 chain links between
  columns were gated (32 gates against 8). The rule now reads a column's
  boundary output buffer as that column. A gate on any column but the first
  stops the step (FLW 23). On the fourth pass's placement the clock step then
  gave 8 gates, and with the old rule it stopped with::

     [ERROR FLW-0023] chain end gate on u_column_1/scan_in[0], whose scan input the RTL joins to a column

- **Missing boundary output buffers (fe68985).** When the array was rebuilt
  from its clock step with that fix, its first ECO round stopped on one net,
  ``column_wdata[22]``, whose slew was 1.03 ns against 1.0 ns::

     [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'column_diode_151/A'

  The net joined ``u_column_0/xb_wdata[22]`` straight to a register, with no
  boundary buffer, and was kept from repair. The placement step had counted
  300 output buffers, but 249 of its ``insert_buffer`` calls had inserted
  nothing: each of those column outputs loads one flat register, and
  ``get_pins`` took the one-element Tcl list of its escaped name
  (``u_crossbar.spine_wdata\[22\]$_DFF_P_/D``) as a pattern that matched
  nothing, with a warning only (RSZ-3015). Loads are now looked up one by
  one by exact name (``sta_pins_of`` in flow/lib/kit.tcl), and a column pin
  whose net joins anything but its own new buffer stops the step (FLW 43).
  With the old lookup the step stopped with::

     [ERROR FLW-0043] u_column_0/xb_wdata[0] joins u_crossbar.spine_wdata\[0\]$_DFF_P_ after boundary_out_10 was inserted

  The array's ECO takes its loads the same way, and a driver of a net kept
  from repair is reported and left rather than stopping the round. Its slew
  violators, which the report names without escapes, fall back to an exact
  lookup where ``get_pins`` finds nothing; a test afterwards showed that
  ``get_pins`` finds such names (a flat register's ``D`` and an SRAM's
  ``A_DIN``), so the fallback serves only names that it misses.

- **Ports among the ECO's violators (26556c3).** The exact lookup then found
  the top-level port ``test_mode`` as a pin, which has no database pin, and
  the round stopped (``invalid command name "NULL"``). Ports are skipped
  again, as before; their nets are mended from their loads' lines.

The column's ECO rounds and last round use the same name lookup and lose
the ``SCE`` pins of the register-file clock gates (``u_rf*.g_word\[*\]``)
from their ``test_mode`` tree, which stay on the port's net (72 warnings a
round). The column passes ``electrical`` so, and its code was left
unchanged so that the column rebuilds as signed off on the fourth pass.

Trial of the array at 26556c3
-----------------------------

The array's stages were run outside ``make`` on the fourth pass's array
floorplan and the column's final views, from global placement to the final
database, and then ``signoff run --only equiv,rtl,slack,electrical,clocks``
on that database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS / TNS (ns)
     - Fast hold (ns)
   * - Placed
     - +0.176 / 0
     - -0.178
   * - Clock tree (8 chain-end gates)
     - -0.333 / -3.29
     - +0.044
   * - Global route, repaired
     - +0.499 / 0
     - +0.057
   * - Repair after extraction, extracted
     - +0.166 / 0
     - +0.087
   * - First ECO round (5 drive buffers, 8 cells resized), extracted
     - +0.163 / 0
     - +0.085
   * - Final (flow's extraction)
     - +0.163 / 0
     - +0.084

::

   PASS  equiv        6 of 6 items passed, 6 s
   PASS  rtl          6 of 6 items passed, 33 s
   PASS  slack        36 of 36 items passed, 43 s
   PASS  electrical   19 of 19 items passed, 43 s
   PASS  clocks       16 of 16 items passed, 69 s
   figures: period_ns=8.7 setup_slack_ns=0.29681 hold_slack_ns=0.10632

The release run below was started from a clean clone of 26556c3.

Release run
-----------

``make signoff`` was started at 04:31 UTC from a clean clone of commit
``26556c3`` with an empty build folder (a link to an empty folder outside the
checkout), and then ``make -j4 handoff``. The clone had the specification's
lock beside it. The flow's thread counts are pinned, and the column came out
the same as on the fourth pass, to the netlist and the abstract (equal
checksums of ``final.v`` and ``cgra_column.lef``).

Column
~~~~~~

The column went from synthesis to its views in 88 minutes (04:31 to 05:59),
and its full sign-off run followed beside the array's flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS / TNS (ns)
     - Fast hold (ns)
   * - Placed
     - -0.058 / -0.06
     - -0.207
   * - Clock tree and repair
     - -0.197 / -2.52
     - +0.031
   * - Global route, repaired (41 chained buffers cut out)
     - +0.048 / 0
     - +0.022
   * - Detailed route, extracted
     - -0.199 / -0.94
     - -0.017
   * - Repair after extraction, extracted
     - -0.684 / -1.00
     - +0.044
   * - First ECO round, extracted
     - +0.006 / 0
     - +0.017
   * - Second ECO round, extracted
     - -1.190 / -1.85
     - +0.030
   * - Last round, final (flow's extraction)
     - +0.002 / 0
     - +0.030

The second round's miss and the last round's mending of it are the fourth
pass's, whose record gives their cause (runs/fourth_pass.rst). The column's
sign-off run ended::

   SIGNOFF PASS column: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Column
   * - Setup slack, func, slow
     - +0.019 ns
   * - Hold slack, fast
     - +0.054 ns
   * - Placed cells
     - 28,647
   * - Clock insertion and skew at slow
     - 2.088 ns, 0.237 ns
   * - Static IR drop
     - 0.107% (1.28 mV)
   * - Power on the workload, typical
     - 24.98 mW
   * - Coverage, lines and branches
     - 100% and 99.0%
   * - Mutants, all and control
     - 30 of 30 and 19 of 20
   * - DRC, LVS
     - clean

Array
~~~~~

The array's flow started once the column's views were written, and went
from floorplan to GDS in 43 minutes (06:00 to 06:43), beside the column's
sign-off run. It gave the same stage figures as the trial above.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS / TNS (ns)
     - Fast hold (ns)
   * - Global placement (792 boundary buffers, each checked on its pin's net)
     - +0.161 / 0
     - -0.401
   * - Placed
     - +0.176 / 0
     - -0.178
   * - Clock tree (8 chain-end gates, 808 diodes at the column edges)
     - -0.333 / -3.29
     - +0.044
   * - Global route, repaired
     - +0.499 / 0
     - +0.057
   * - Detailed route, extracted
     - +0.167 / 0
     - -0.002
   * - Repair after extraction, extracted
     - +0.166 / 0
     - +0.087
   * - First ECO round (5 drive buffers, 8 cells resized), extracted
     - +0.163 / 0
     - +0.085
   * - Second ECO round (2 cells resized)
     - +0.152 / 0
     - +0.061
   * - Last round, final (flow's extraction)
     - +0.163 / 0
     - +0.084

The clock tree step's miss is the placement estimate of the new tree's
buffers, before repair; repair at global route ends it. The array's sign-off
run ended::

   SIGNOFF PASS array: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Array
   * - Setup slack, func, slow (columns by their views)
     - +0.297 ns
   * - Hold slack, fast
     - +0.106 ns
   * - Setup slack, shift, slow
     - +6.945 ns
   * - Placed cells of the top
     - 13,789
   * - ``core_clk`` insertion and skew at slow (top's registers)
     - 3.652 ns, 0.161 ns
   * - ``reg_clk`` insertion at slow
     - 0.416 ns
   * - Static IR drop
     - 0.126% (1.52 mV)
   * - Power on the workload, typical
     - 129.2 mW
   * - Coverage, lines and branches
     - 97.9% and 96.1%
   * - Mutants, all and control
     - 29 of 30 and 18 of 20
   * - DRC (1,849 s), LVS, router violations
     - clean, clean, 0

Own checks
~~~~~~~~~~

``make signoff`` then ran ``make -k own-checks`` on the final databases, with
sign-off's extraction of both levels.

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth pass
     - Release run
   * - Flat timing, func, setup at slow / hold at fast
     - +0.185 / +0.030 ns
     - +0.153 / +0.030 ns
   * - Flat timing, shift, setup at slow / hold at fast
     - +7.005 / +0.030 ns
     - +6.933 / +0.030 ns
   * - Per-port table, func
     - 41 of 41 rows
     - 41 of 41 rows (worst feedthrough 1.260 ns against 1.40 ns,
       ``ctx_switch_id`` 2.195 ns against 3.20 ns)
   * - Per-port table, shift
     - 33 of 33 rows
     - 33 of 33 rows
   * - Insertion delay and skew over both levels, slow
     - 3.964 ns, 0.303 ns
     - 4.039 ns, 0.300 ns (limits 5.1 ns and 0.6 ns)
   * - Insertion delay and skew over both levels, fast
     - 1.756 ns, 0.159 ns
     - 1.780 ns, 0.179 ns
   * - Column tree from its pin, slow
     - 1.895 ns, skew 0.238 ns
     - 1.895 ns, skew 0.238 ns (limits 2.3 ns and 0.25 ns)
   * - Array pin to the column pins, slow
     - 2.069 ns, spread 0.012 ns
     - 2.144 ns, spread 0.062 ns (limits 2.5 ns and 0.1 ns)
   * - TopMetal2 spacing (TM2.bR)
     - pass
     - pass, no TopMetal2 line wider than 5 um
   * - Summed static IR drop
     - 0.12% on VSS
     - 0.12% on VSS (1.48 mV), 0.08% on VDD (1.02 mV)
   * - Scan shift, 0011 through every chain
     - 8 column chains and 9 array chains
     - 8 column chains (264 or 265 flops) and 9 array chains (1,281 to 1,286, and 93)
   * - Four-state reset, RTL and synthesized netlists
     - pass
     - pass, on the RTL and on both synthesized netlists

The array pin to the column pins is 0.075 ns longer than on the fourth pass,
and the spread of the column pins 0.050 ns wider, within their limits; the
clock step's own estimate gave a spread of 0.013 ns on both passes, and the
cause of the difference on the extracted layout was not read.
The per-port table is in the documents (Per-port table of the release run).

Hand-off and times
~~~~~~~~~~~~~~~~~~

``make signoff`` ended with exit status 0 after 10,972 s (04:31 to 07:34
UTC): the column's flow 88 minutes, the array's flow 43 minutes beside the
column's sign-off run (about 20 minutes), the array's sign-off run 32
minutes (its DRC 1,849 s), and the own checks 19 minutes. ``make -j4
handoff`` then took 279 s, and every view was read back::

   hand-off in build/handoff: 25 views and 7 tables and reports, listed in SHA256SUMS
   make handoff exit 0 after 279 s

The figures of both sign-off runs were written to runs/signoff.csv by the
runs' ``--record``, and the README's targets table and the documents were
brought to them.

Release bars
~~~~~~~~~~~~

With nothing in ``signoff/pending`` at that commit, ``signoff run --release``
was run on both levels of the release run's build, each with a folder of its
own (``--out``), the column beside the array's flow and the array after its
sign-off run had written its figures::

   SIGNOFF PASS column: 30 passed; not applicable: frozen, rebuilt, levels, faults   (1,191 s, 4 jobs)
   SIGNOFF PASS array: 31 passed; not applicable: frozen, rebuilt, faults           (1,126 s, 6 jobs)

Both ``record`` checks passed against the figures that the ``make signoff``
runs had just written to runs/signoff.csv (20 and 21 items).

Checks run on the release run's layout afterwards
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Clock-path slew.** The requirements ask for the slew at every pin of the
clock tree to be measured on the final layout, at each corner and mode,
against the SDC's clock-path limit, with ``make signoff`` failing where one
is over. The release commit had no such check. ``make clock-slew``
(``scripts/clock_slew.tcl``), added after the run and made part of
``make own-checks``, reads both levels flat with sign-off's extraction and
measures every pin that a clock reaches (19,487 pins, buffers, gates, SRAM
and register clock pins inside the columns too). ``make clock-slew`` of commit
8a0de3f, run on the release run's build, failed as below after 653 s (six
sessions, one a mode and corner):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst clock-pin slew
     - Pins over 0.3 ns
   * - func and shift, slow
     - 0.519 ns at ``clock_match_138585/A``
     - 7
   * - func and shift, typical
     - 0.335 ns at ``clock_match_138585/A``
     - 1
   * - func and shift, fast
     - 0.229 ns at ``clock_match_138585/A``
     - 0

The seven at slow::

   over: 0.519 ns at clock_match_138585/A
   over: 0.480 ns at clock_trunk_0/A
   over: 0.478 ns at core_clk
   over: 0.302 ns at u_column_3/clkbuf_0_core_clk/A
   over: 0.302 ns at u_column_2/clkbuf_0_core_clk/A
   over: 0.301 ns at u_column_1/clkbuf_0_core_clk/A
   over: 0.301 ns at u_column_0/clkbuf_0_core_clk/A

The array's ``core_clk`` pin (x = 2,269.9 um on the south edge) drives two
loads: the first buffer of the column trunk, 253 um straight above it, and
the first of the delay buffers ahead of the register root, which the clock
step puts beside the pin and which stands at (1,434.7, 230.6) um in the
final layout, 835 um to the west (final.def). The constraints drive the pin
with a ``sg13g2_buf_4``, which this wire slows to 0.48 ns. In each column the
root buffer of the tree stands away from the ``core_clk`` pin, and its input
reaches 0.30 ns behind the array's ``sg13g2_buf_16`` trunk leaf. Neither is
seen by sign-off's ``clocks`` and ``electrical`` checks, which passed. The
fix is a clock input buffer at the array's pin, ahead of both loads, and a
root buffer at the column's pin; the second changes the column and its
views, so both levels are rebuilt. With a copy of the array's constraints
that sets the limit to 0.05 ns (tests/cases/array_func_clock_tight.sdc), the
check fails as it must::

   FAIL 12064 clock pins over the limit of 0.05 ns

**Strict antenna deck.** ``make antenna-strict`` (not part of ``make
signoff``) ran on the release run's array GDS in 1,322 s and failed::

   gates with markers: 24 in cgra_array, 12 in cgra_column
   FAIL 82 Ant.b markers above the allowed ratio of 220, and 0 markers of other rules

The worst ratio is 264.4 (Ant.b on Metal5 and above, from the same gates), at
(172.55, 1356.93) um in the column, inside the outline of its context memory,
and 250.4 at (784.05, 512.58) um in the array. The third pass passed this
deck (worst 212.4); the fourth pass did not run it. Sign-off's ``antenna``
check and the kit's deck in its DRC pass. The gates behind the markers were
not yet traced.
