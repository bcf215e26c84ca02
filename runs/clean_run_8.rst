Release run 1.5: both levels rebuilt and signed off on the column with its clock input buffer
=============================================================================================

Run 7 (runs/clean_run_7.rst) signed off the column with its clock input
buffer, but on a copy of a build, with the last ECO stage run outside the
build, and the array was not rebuilt on it. This record gives one ``make
signoff`` of commit ``464ef06`` from a clean clone with an empty build
folder, the hand-off and the bad-input runs that followed it, an array build
beside it on a copy of run 7's column, and a probe of the column alone with
the kit's Liberty. No file of the flow changed between run 7's last ECO
(``6f6a9c6``) and ``464ef06``, which adds only the run 7 record and
documents.

Release run 1.5
---------------

``make signoff`` started at 23:58 UTC on a clean clone of commit
``464ef06``, with the specification's lock beside it and an empty build
folder, and ended at 04:36 UTC with exit 0 (16,604 s). Its
processes were held to eight of the machine's 15 cores, and the array build
of the next section, a CI dry run and ``make antenna-strict`` ran on the
other seven.

- **Column**, synthesis to views (23:58 to 02:04 UTC), 20,883 cells at
  synthesis. Every stage line equals that of run 7's build of ``93fd8d7`` to
  the digit, up to and including the second last round (``5_7_last``). The
  last ECO stage (``5_8_fix``) found both of its instances with the masters
  that it expects, sized them up and routed the changed nets again. The
  stage's own report line shows no slack, since the stage reads no
  constraints.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS / TNS (ns)
     - Fast hold (ns)
   * - Clock tree
     - -0.034 / -0.10
     - +0.015
   * - Global route, after leaf balance (370 buffers) and repair
     - +0.008 / 0
     - +0.013
   * - Detailed route, extracted
     - -0.091 / -0.37
     - +0.021
   * - Repair on the extracted wires, extracted again
     - -0.546 / -1.58
     - +0.031
   * - First ECO round (61 leaves trimmed), extracted
     - -0.486 / -0.60
     - -0.006
   * - Second ECO round (8 leaves trimmed), extracted
     - +0.015 / 0
     - +0.031
   * - First last round (6 leaves trimmed), extracted
     - +0.012 / 0
     - +0.033
   * - Second last round (42 leaves trimmed), last ECO, final with the
       flow's extraction
     - +0.017 / 0
     - +0.034

- **Column sign-off** (02:04 to 02:30 UTC)::

     SIGNOFF PASS column: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  Setup +0.040 ns at slow (from ``g_lane[1].u_west_hop.drive`` to
  ``win_w_out[25]``), hold +0.062 ns at fast, 29,331 cells placed, mean
  register arrival 1.917 ns and skew 0.203 ns at slow, port skew 0.120 ns,
  IR drop 0.067%, 25.83 mW at typical, the same figures as run 7's column
  after its last ECO.

- **Array**, synthesis to GDS on the column's views (02:04 to 03:35 UTC,
  beside the column's sign-off until 02:30). The array's clock step read the
  columns' mean internal latency as 1.864 ns at slow from the column's
  latency view, put its four column pins at 1.755 to 1.768 ns, and delayed
  the top's registers by 12 delay buffers to 3.582 ns against the columns'
  3.625 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS / TNS (ns)
     - Fast hold (ns)
   * - Placed
     - +0.146 / 0
     - -0.177
   * - Clock tree
     - -0.263 / -1.39
     - +0.046
   * - Detailed route, extracted
     - +0.442 / 0
     - +0.005
   * - Repair on the extracted wires, extracted again
     - +0.355 / 0
     - +0.055
   * - First ECO round, extracted
     - +0.534 / 0
     - +0.055
   * - Last round (792 nets named apart, ``clkbuf_0_reg_clk`` split),
       final with the flow's extraction
     - +0.534 / 0
     - +0.054

- **Array sign-off** (03:35 to 04:07 UTC)::

     SIGNOFF PASS array: 30 passed; not applicable: frozen, rebuilt, faults, record

  Setup +0.672 ns at slow, hold +0.068 ns at fast, 13,793 cells placed,
  mean register arrival of ``core_clk`` 3.538 ns and of ``reg_clk``
  0.413 ns at slow, IR drop 0.126%, 132.5 mW at typical with each column
  counted at its own 25.83 mW.

- **Own checks**, every one PASS (lines from the make log)::

     flat func slow: setup WNS 0.313 ns TNS 0.000 ns, hold WNS 0.152 ns TNS 0.000 ns
     flat func fast: setup WNS 2.667 ns TNS 0.000 ns, hold WNS 0.034 ns TNS 0.000 ns
     flat shift slow: setup WNS 6.950 ns TNS 0.000 ns, hold WNS 0.152 ns TNS 0.000 ns
     flat shift fast: setup WNS 8.055 ns TNS 0.000 ns, hold WNS 0.034 ns TNS 0.000 ns
     table in build/reports/port_table.rst, 41 rows
     PASS every column port within its budget in func at slow
     table in build/reports/port_table_shift.rst, 33 rows
     PASS every column port within its budget in shift at slow
     pass insertion delay over both levels               3.875 ns, limit 5.10 ns
     pass skew over both levels                          0.287 ns, limit 0.60 ns
     pass u_column_0 insertion delay from its pin        2.125 ns, limit 2.30 ns
     pass u_column_0 skew                                0.215 ns, limit 0.25 ns
     pass spread of the column pins                      0.023 ns, limit 0.10 ns
     clock slew array func slow: 20373 clock pins, worst 0.179 ns at u_column_0/u_context.g_shadow_word[1].shadow_word[8]$_DFF_PN0_/CLK, limit 0.300 ns
     clock slew array func typ: 20373 clock pins, worst 0.152 ns at u_column_0/clkbuf_leaf_173_core_clk_regs/A, limit 0.300 ns
     clock slew array func fast: 20373 clock pins, worst 0.140 ns at u_column_0/clkbuf_leaf_173_core_clk_regs/A, limit 0.300 ns
     clock slew column func slow: 4383 clock pins, worst 0.179 ns at u_context.g_shadow_word[1].shadow_word[8]$_DFF_PN0_/CLK, limit 0.300 ns
     clock slew column func typ: 4383 clock pins, worst 0.152 ns at clkbuf_leaf_173_core_clk_regs/A, limit 0.300 ns
     clock slew column func fast: 4383 clock pins, worst 0.140 ns at clkbuf_leaf_173_core_clk_regs/A, limit 0.300 ns
     build/array/final.gds: TopMetal2 134/0, 84 shapes, 0 wider than 5 um
     VDD              0.20 mV  0.69 mV  0.89 mV 36.00 mV  0.07% pass
     VSS              0.20 mV  0.81 mV  1.01 mV 36.00 mV  0.08% pass
     PASS 8 chains shift 0011 through
     PASS 9 chains shift 0011 through
     PASS no control output unknown after reset

  The other three columns give the same clock-tree lines to within 2 ps,
  and the shift lines of the clock-slew check equal the func lines. The
  column chains are 270 or 271 flip-flops long and the array chains 1,305
  to 1,310. ``make signoff`` printed no ``FAIL`` line.

- **Hand-off**: ``make -j4 handoff`` (04:36 to 04:40 UTC, 267 s) wrote 25
  views and 7 tables and reports, and each of its 20 read-backs passed, among
  them::

     readback driving cells of 99 ports compared with constraints/array_shift.sdc
     readback cgra_array cgra_array_shift_fast fast: setup 8.055 ns, hold 0.053 ns, 175 ports within 0.0000 ns of the layout's slack
- **Bad inputs**: ``make handoff-bad`` (45 s) saw each of its eight
  read-backs refuse its bad input (LEF, Liberty, a sourcing SDC, an
  unmatched port, a shifted arrival, the ``sg13g2_buf_16`` on ``core_clk``,
  an empty SPEF, a GDS without the column). ``make own-checks-bad`` (596 s)
  saw each of its 14 checks refuse its bad input, the column-alone clock-slew
  check among them::

     clock-slew refused its bad input: FAIL 12215 clock pins over the limit of 0.05 ns
     clock-slew-column refused its bad input: FAIL 2931 clock pins over the limit of 0.05 ns
- **Array floorplan check**: ``scripts/check_floorplan.tcl`` on the release
  run's placed array (``LEVEL=array DATABASE=build/array/3_place.odb``, run
  by hand after ``make signoff``) passed every item, among them::

     PASS aspect ratio: 2817 x 2124 um is 1.33:1 (target about 1.3:1, 1.2 to 1.4)
     PASS pin sides: 175 of 175 on their edge
     PASS column channels: {19.68 19.68 19.68} um between columns (at most 20)
     PASS chain length: longest 1310 flops through the four columns (at most 1400)

- **Stricter antenna deck**: ``make antenna-strict`` ran on the same build's
  array GDS beside the array's sign-off (03:39 to 03:56 UTC, 1,019 s)::

     Ant.b_TopMetal2: 4 markers, worst ratio 204.9
     gates with markers: 2 in cgra_array, 2 in cgra_column
     PASS every marker is of Ant.b at a ratio of at most 220 against its limit of 200, which may stand

  Release 1.4 had 2 gates at 200.2.

Array build beside the release run
----------------------------------

To learn early whether the array closes on the new column, the array's flow,
its sign-off (``signoff run signoff/array.toml -j 7``) and the own checks
ran from 23:59 UTC in a worktree of ``464ef06`` on a copy of run 7's build
after its last ECO, with the column's stages held back (``make -o
build/column/5_7_last.odb``). The flow took 4,609 s, sign-off 1,938 s and
the own checks 1,990 s, all passing. Its array stage lines and the figures
of its sign-off and own checks equal the release run's, as the column views
that they read are the same.

Probe: the column alone with the kit's Liberty
----------------------------------------------

A session of OpenSTA on the release run's build, with
``scripts/column_session.tcl`` (the column's final netlist, sign-off's
extraction at slow, ``constraints/column_func.sdc``) and
``report_worst_slack``, reads the kit's Liberty (revision 0.1.4). It gives
the column alone a worst setup slack of +0.024 ns at slow, from
``g_lane[1].u_west_hop.drive`` to ``win_w_out[25]``, the path that sign-off
with the flow platform's copy (revision 0.1.3) reads at +0.040 ns, and a
worst hold slack of +0.152 ns at slow. With the kit's Liberty, release
1.4's column missed setup by 0.025 to 0.029 ns at slow, from ``win_e_in[0]``
to an operand register of DPU 2.

What changed in context
-----------------------

The column's pin now drives one buffer input, and with the array's trunk
buffer at the pin the column's insertion from its pin is 2.125 to 2.127 ns
at slow, against 1.913 to 1.914 ns on release 1.4, and its register spread
in context 0.215 ns, against 0.187 ns. Over both levels the latest register
is at 3.875 ns (3.706 ns) and the skew 0.287 ns (0.216 ns). Every figure is
within its limit (2.3 ns, 0.25 ns, 5.1 ns, 0.6 ns). The column's share of
the skew limit has 0.035 ns left in context.

What was not done or stays open
-------------------------------

- **The last round does not converge by itself.** The column's last ECO
  names its two cells, and the names fit only the layout that this flow
  builds. Any change ahead of ``5_8_fix`` that moves the layout makes the
  stage stop, and the two cells have to be found again from sign-off's
  report.
- **Trim buffers sized up.** The last round makes every buffer that it adds
  of size 1, 2 or 4 a ``sg13g2_buf_8``, its own trim buffers among them.
  This was seen in the log and not changed.
- **The last ECO's report line** shows a slack of about 1e39 ns, since the
  stage reads no constraints; the final stage after it times the design.
- **Two Liberty revisions**: sign-off reads the flow platform's copy (0.1.3),
  the flow and the own checks the kit's (0.1.4).
- ``make cell-kinds`` was not run, and runs/cell_kinds.rst stays the record of
  the third pass.
- Sign-off's limit of 12 bench runs is reached at both levels.
