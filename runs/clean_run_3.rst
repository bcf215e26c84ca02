Release run 1.1: the array's clock input buffer, and three column builds
=========================================================================

Release 1.0 (runs/clean_run_2.rst) left two items in ``signoff/pending``:
seven clock pins over the SDC's 0.3 ns clock-path limit at slow
(``make clock-slew``) and 36 gates above the allowed ratio of 220 under the
stricter reading of the kit's antenna deck (``make antenna-strict``). This
record gives their causes, the changes made for them, the trials, the three
builds that did not end, and the run of the release commit.

- The array's changes are in that commit.
- The column's changes were taken back out, for lack of time for a fourth
  column build and its sign-off. The release run's column is release 1.0's,
  to the byte: its stage inputs are identical, and its databases were
  reused.

Causes read on the release 1.0 layout
-------------------------------------

- **Array clock pin.** The array's ``core_clk`` pin drove two loads: the
  trunk's first buffer, 253 um above the pin, and the first of the delay
  buffers ahead of the register root, 835 um west of it. The register root
  had been created beside the pin, and the tree builder moved it to the root
  of its own tree. A probe of the clock step read its position as
  (2269.92, 11.0) um before ``clock_tree_synthesis`` and (1434.96, 213.32) um
  after it. The delay buffers were then inserted at the moved root, so the
  pin's modelled ``sg13g2_buf_4`` drove about 1.1 mm of wire. This gave
  0.478 ns at the pin and 0.480 and 0.519 ns at the two buffer inputs.
- **Column clock pin.** Inside each column, the pin at (125.28, 0) um fed
  the tree's macro root ``clkbuf_0_core_clk`` at (374.4, 778.7) um and the
  register branch's first delay buffer at (180.0, 211.7) um. The 1 mm of wire
  to the macro root was driven by the array's trunk leaf 25 um below the
  pin, and gave 0.301 to 0.302 ns at the root's input.
- **Strict antenna markers.**
  - The 12 markers in the column cell lie at gates inside the context
    memory and a bank memory, at ``A_ADDR`` inputs driven by
    ``sg13g2_buf_2`` placement buffers over long lower-metal wires. The
    strict reading counts no driver drain below its diode area, and the
    nets had no diode.
  - The 24 markers that the deck gives in the array are at hold buffers
    (``sg13g2_dlygate4sd3_1``) 84 to 118 um inside a column, behind the
    south input pins ``ctl_run``, ``ctx_wvalid`` and ``xb_rdata[1, 3, 13,
    17, 18, 53]``. The array's diode beside each pin joins the net only
    through the pin's layer, so it does not count for the column's lower
    metals.

Changes
-------

The release commit keeps the array's three changes (the input buffer, the
named budget ends and the ECO guard). The column's changes, and the second
repair at global route, were taken out again. The commits that made them
hold them, with the reasons below.

- **Column clock input buffer** (flow/column/clock.tcl).
  - After the tree is built, a ``sg13g2_buf_16`` takes the pin's two loads.
    It stands where the register branch leaves the way to the macro root,
    and at most halfway to the root.
  - On the 1.0 placement it stood at (125.3, 210.6) um, 816 um short of
    the root. Both branches get the same added delay.
  - A first form built the tree from an arm of two buffers up to the middle
    of the core. It is described under Builds that did not end below.
- **Array clock input buffer** (flow/array/clock.tcl).
  - A ``sg13g2_buf_16`` beside the pin is the pin's only load, and the
    trunk starts from it.
  - After the tree is built, the moved register root is reached by a branch
    of its own from the input buffer, with buffers at most 250 um apart.
  - The delay buffers that match the registers to the columns go in on the
    root's own input net, which alone is left free of ``dont_touch``.
- **Strict-antenna diodes** (flow/lib/kit.tcl, called from the column's
  clock step after hold repair).
  - A diode is placed outside the halo beside every SRAM input whose net is
    not tied.
  - A diode is placed beside every gate that a column input pin other than
    the clock drives.
- **Output budgets name their ends** (flow/array/budgets.sdc).
  - In the array trial, global route's antenna repair put a diode on a
    boundary buffer's output net. The ``-from``-only bound then ended at the
    diode, with no clock, and reported -1.285 ns.
  - The bound now lists its ends: register data pins, the inputs of the
    columns and SRAMs, and the array's outputs. All output starts of one
    budget go into a single exception.
- **Second repair at global route without rebuffering** (flow/route.tcl).
  - In the column trial with the arm, ``repair_timing`` stopped with
    SIGSEGV in ``Rebuffer::rebufferPin`` (from ``Sta::vertexWorstSlackPath``),
    on the repair that follows the hand removal of buffer chains. It
    stopped twice on a clock-step database without the new diodes and once
    on one with them.
  - That repair now only sizes cells and swaps pins. On release 1.0 it
    inserted no buffer at either level.
- **ECO sizing leaves kept cells alone** (flow/array/eco.tcl, and
  flow/column/eco.tcl until it was taken out). The ECO rounds now skip cells kept from repair, as
  the last round already did.

Trials outside make
-------------------

Each trial ran a changed stage script on a copy of a release 1.0 database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Column clock step with the five-buffer arm, on the 1.0 placement
     - 39 clock nets found (as on 1.0), latest register 2.495 ns against
       2.011 ns, slow WNS -0.101 ns against -0.197 ns
   * - The same with ``-clk_nets`` naming the arm's net
     - only 2 clock nets found (the gated clocks were left out), skew
       2.998 ns; not used
   * - Column clock step with the two-buffer arm
     - latest register 2.400 ns, slow WNS -0.196 ns; global route then
       +0.034 ns with no overflow, skew after the leaf balance 0.182 ns
       (1.0: 0.168 ns)
   * - Array clock step with the input buffer and branch, on 1.0's column
       views
     - 11 delay buffers (1.0: 14), slow WNS -0.106 ns (1.0: -0.333 ns);
       global route +0.554 ns with the named budget ends (1.0: +0.499 ns)
   * - Column last round with the diodes, on 1.0's second ECO round, then
       final and GDS
     - 129 SRAM and 256 input diodes, 0 routing and 0 antenna violations;
       ``antenna_strict.py`` on the column GDS: no marker
   * - Column clock step with one input buffer after the tree, halfway to
       the macro root (125.3, 516.7) um
     - clock gates moved to their trees' roots as on 1.0; latest register
       2.101 ns, skew 0.370 ns on the placement estimate (1.0: 2.011 and
       0.341 ns)
   * - The same with the buffer where the register branch leaves the way
       (125.3, 210.6) um, as committed
     - latest register 1.921 ns, skew 0.348 ns at slow and 0.278 ns at fast
       (1.0: 0.278 ns), slow WNS -0.208 ns (1.0: -0.197 ns)

Builds that did not end
-----------------------

Two builds ran ``make signoff`` before the release run. Neither could stand
as the record, and what each found is kept here.

**Clean clone of d978c45** (the arm, with the diodes put in by the column's
last round). Started at 08:52 UTC.

- The column failed ``electrical`` at sign-off: 20 SRAM input pins were
  over the SRAM Liberty's transition at slow, the worst
  ``g_bank[1].u_bank.u_sram.u_macro/A_DIN[17]`` at 1.17 ns against
  0.595 ns.
  - On the second ECO round's extracted wires that pin was at 0.448 ns.
  - The last round rerouted 485 nets around its 391 new diodes, and the
    router took that net around the west edge of the column. Its
    capacitance went from 82 fF to 230 fF.
  - The diodes were then moved to the clock step, before routing
    (b9efe33).
- The array was built on that column. It signed off in every check but
  ``levels``, which fails on the column's report:

  ::

     setup +0.596 ns at slow, hold +0.098 ns at fast, IR 0.138%, 131.7 mW

- ``antenna_strict.py`` on that array GDS passed: 2 markers at 204.8, which
  is within the 220 that may stand.
- The own checks were stopped after the clock tree and the slew check at
  func and slow.
  - Clock tree: 4.179 ns over both levels, skew 0.236 ns, column insertion
    2.336 ns, array pin to the column pins 1.785 ns, spread of the column
    pins 0.007 ns.
  - Clock slew: 292 pins over 0.3 ns, every one inside a column. The worst
    was ``u_column_0/clkbuf_0_u_rf0.g_word[14].u_gate.gated_clock/A`` at
    0.569 ns. No pin of the array's own tree was over.

**Clean clone of b9efe33**, started at 10:23 UTC.

- The column's second ECO round stopped when its setup sizing tried to
  resize a port buffer kept from repair::

     [ERROR ODB-0368] Attempt to change master of dont_touch instance input139

- With the fix (43bfd76) pulled into the same checkout, ``make signoff``
  went on from the first ECO round.
- It was stopped there, because the d978c45 run had shown the gated-clock
  slew. The slew came from the arm, and b9efe33 has it too:

  .. list-table::
     :header-rows: 1

     * - Column alone, repair after extraction, extracted, slow
       - Clock pins over 0.3 ns
       - Worst
     * - Release 1.0
       - 2 (the port's modelled ``sg13g2_buf_4``)
       - ``clkbuf_0_core_clk/A``, 0.562 ns
     * - d978c45
       - 70
       - ``clkbuf_0_u_rf0.g_word[15].u_gate.gated_clock/A``, 0.561 ns
     * - b9efe33
       - 73
       - ``clkbuf_0_u_context.g_shadow_word[2].u_gate.gated_clock/A``,
         0.607 ns

- The cause is in the clock step.
  - On 1.0 the tree builder moved each clock gate to the root of its own
    tree. ``u_rf0.g_word[14].u_gate.u_gate`` went from (505, 495) um after
    placement to (582, 718) um, beside its root at (590, 718) um.
  - Built from the arm, the tree builder left the gate at (505, 495) um, so
    the gate's ``sg13g2_slgcp_1`` output drove 300 um of wire.
- The column's clock is therefore buffered after its tree is built
  (3d2a825), and the trees are those of 1.0.

**Clean clone of 3d2a825** (the column's clock input buffer after the tree,
with the diodes at the clock step). Started at 12:11 UTC.

- The clock step gave the trial's figures. It put the buffer at
  (125.3, 210.6) um, with slow WNS -0.208 ns.
- Global route had no overflow: 0 on every layer, routed slow WNS
  -0.896 ns.
- The first round of the leaf balance added 311 buffers. The incremental
  route after it then stopped::

     [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

- The cause was not read: neither the congestion map nor the placement of
  the balance buffers and the 431 diodes was looked at.
- On b9efe33 the same step, with the same diodes, had passed with 355
  balance buffers. A build without the diodes (five-buffer arm, outside
  make) stopped the same way after 445.

Release run 1.1
---------------

``make signoff`` started at 12:38 UTC on a clone of commit ``5574fec``, with
the specification's lock beside it. The build folder was a copy of release
1.0's, without its sign-off, own-check, hand-off and array folders.

- **Column.** Its stage inputs are byte-identical to 1.0's. Every stamp
  matched, and no column stage ran.
- **Column sign-off.** It reran, and its figures equal 1.0's, all but the
  simulation time::

     SIGNOFF PASS column: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- **Array.** It went from synthesis to GDS in 41 minutes (12:38 to 13:18):

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS / TNS (ns)
     - Fast hold (ns)
   * - Global placement (792 boundary buffers)
     - +0.161 / 0
     - -0.401
   * - Placed
     - +0.176 / 0
     - -0.178
   * - Clock tree: input buffer, register root at (1435.0, 213.3) um behind
       4 branch buffers, 11 delay buffers (1.0: 14)
     - -0.106 / -0.82
     - +0.047
   * - Global route, repaired
     - +0.577 / 0
     - +0.055
   * - Detailed route, extracted
     - +0.178 / 0
     - +0.059
   * - Repair after extraction, extracted
     - +0.585 / 0
     - +0.059
   * - Final (flow's extraction)
     - +0.585 / 0
     - +0.046

The column pins arrive at 1.855 to 1.868 ns at slow on the clock step's
estimate, with a spread of 0.012 ns. On 1.0 they arrived at 2.096 to
2.108 ns. The array's sign-off run ended::

   SIGNOFF PASS array: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Setup slack, func, slow
     - +0.717 ns
     - +0.297 ns
   * - Hold slack, fast
     - +0.061 ns
     - +0.106 ns
   * - Shift setup, slow
     - +6.938 ns
     - +6.945 ns
   * - Placed cells (top)
     - 13,761
     - 13,789
   * - Mean clock arrival at the port registers, slow
     - ``core_clk`` 3.473 ns, ``reg_clk`` 0.409 ns
     - 3.652 ns, 0.416 ns
   * - Static IR drop
     - 0.128%
     - 0.126%
   * - Power on the workload, typical
     - 129.3 mW
     - 129.2 mW
   * - Coverage, lines and branches
     - 97.9% and 96.1%
     - 97.9% and 96.1%
   * - Mutants, all and control
     - 29 of 30 and 18 of 20
     - 29 of 30 and 18 of 20
   * - DRC, LVS
     - clean
     - clean

``make antenna-strict`` on the array's GDS (24.7 minutes) found 40 gates
above the allowed ratio of 220, worst 273.7 (``Ant.b``): 12 in the column
cell and 28 in the array. Release 1.0 had 36 gates, worst 264.4, with the
same column.

Own checks
~~~~~~~~~~

``make -k own-checks`` followed the array's sign-off in the same
``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.0
   * - Flat timing, func
     - setup +0.501 ns at slow, hold +0.030 ns at fast (PASS)
     - +0.153 ns, +0.030 ns
   * - Flat timing, shift
     - setup +6.925 ns at slow, hold +0.030 ns at fast (PASS)
     - +6.933 ns, +0.030 ns
   * - Per-port table
     - func 41 of 41 rows, shift 33 of 33 (PASS); worst lane
       feedthrough 1.261 ns against 1.40 ns (doc/port_table.rst)
     - 41 of 41, 33 of 33
   * - Clock tree at slow
     - 3.763 ns over both levels, skew 0.327 ns; column 1.895 to 1.900 ns,
       skew 0.238 ns; array pin to the column pins 1.865 ns, spread
       0.086 ns (PASS)
     - 4.039 ns, 0.300 ns; 1.895 ns, 0.238 ns; 2.144 ns, 0.062 ns
   * - Clock tree at fast
     - 1.737 ns, skew 0.199 ns, spread 0.046 ns (PASS)
     - 1.780 ns, 0.179 ns
   * - Clock slew, func and shift
     - FAIL at slow: 4 pins, ``u_column_{0,1,2,3}/clkbuf_0_core_clk/A`` at
       0.301, 0.301, 0.314 and 0.311 ns; worst 0.258 ns at typical and
       0.218 ns at fast (PASS)
     - 7 pins at slow, the array's pin and two buffers at 0.478 to
       0.519 ns among them
   * - TopMetal2 spacing (TM2.bR)
     - no TopMetal2 line over 5 um wide (PASS)
     - the same
   * - Summed static IR drop
     - 1.02 mV on ``VDD`` and 1.48 mV on ``VSS``, 0.12% (PASS)
     - the same
   * - Scan shift
     - 8 column chains and 9 array chains shift (PASS)
     - the same
   * - Four-state reset
     - no control output unknown after reset (PASS)
     - the same

``make signoff`` exited 2 after 6,289 s (12:38 to 14:22 UTC). The one failed
part was ``clock-slew``.

What stays open
---------------

- ``clock_slew``: four column pins at slow, 0.301 to 0.314 ns against
  0.3 ns.
  - The slew at ``u_column_2`` and ``u_column_3`` rose from 0.302 to 0.314
    and 0.311 ns. The array's trunk leaves for those two columns now route
    differently, and the spread of the column pins went from 0.062 to
    0.086 ns. The routes were not read.
  - The column's own fix needs a column build that ends. Each of the three
    column builds above was stopped by a cause of its own.
- ``antenna_strict``: 40 gates, worst 273.7.
  - The diodes that cleared the markers on the d978c45 build are in its
    commit, and were taken out with the column's other changes.
  - They have not yet been carried through a column build that signs off.

``make -j4 handoff`` followed, took 284 s, and every view read back
(exit 0).
