Release run 1.4: register files read in the issue cycle, hand-off constraints with the signed-off clock driver
==============================================================================================================

Release 1.3 (runs/clean_run_5.rst) signed off both levels. Two faults were
found on it afterwards, one in the column's RTL and one in the hand-off
flow, and both were mended for one new layout run. This record gives the
causes, the changes and one ``make signoff`` of the release commit from a
clean clone with an empty build folder.

Causes
------

**Register-file read in the issue cycle.** ``cgra_issue`` registered the
read addresses at the end of the issue cycle, and ``cgra_regfile`` read its
words into the read-data register one cycle later, after the issue cycle's
write had landed. A read of the slot written in the issue cycle therefore
returned the new word, where Register files in the interface specification
requires the word from before the write. In stream mode every group of 32
ops or more meets that slot, and in free-run mode so does a read of the slot
of a result write (``rf_wmode`` 2 or 3). The four-tap FIR of the workload
never reads it. The testbench's new ``regfile`` script shows it on the RTL
of release 1.3::

   BENCH FAIL output sample 0 is 000000c8 (I 0, Q 200), expected 00000064 (I 0, Q 100)
   BENCH FAIL output sample 7 is 0000fffe (I 0, Q -2), expected 0000ffff (I 0, Q -1)

The first line is the stream part (a MAC of register-file port 2 and the
immediate 1, ``glen`` 1, every group giving 2 Q[j] for Q[j - 16] + Q[j]).
The second is the free-run part (result write-back with ``rf_wmode`` 2,
a MAC reading slot 2 in the cycle of its write).

**Pipeline latency in the specification.** Writing the free-run part
showed that the specification gave the column pipeline one stage less than
the RTL has: the bank address and enable are registered at the end of the
issue cycle, the operand registers capture at the end of the third cycle
after issue, and a group's results reach the output registers seven cycles
after its last op issues. A probe of column 0 in the testbench read phase 7
of a group issued in cycle 599, ``output_update`` high in 605 and the
output registers holding the result from 606. The specification said six
cycles, and the E-stage table and the schedule of one period were one
cycle short. The RTL read one cycle late, which in free-run mode matched the
specification's earlier result write by chance.

**Hand-off column constraints.** ``scripts/handoff_sdc.tcl`` sourced
``flow/column/setup.tcl``, which sets ``column_clock_driver`` to
``sg13g2_buf_16`` for the flow's sessions. The column's constraint set then
resolved to that cell on ``core_clk``, and ``write_sdc`` put it into every
``cgra_column_{func,shift}_{slow,typ,fast}.sdc`` of the hand-off, with every
resolved port delay carrying the clock arrival that it gives. The read-back
compared the slack against figures written in the same session with the
same driver, so it passed.

Changes
-------

- **RTL** (rtl/cgra_issue.sv, rtl/cgra_column.sv). The read addresses are
  formed combinationally in the issue cycle, so the register files are read
  at the edge that ends it, the edge of that cycle's write. The read data
  takes one more register stage ahead of the existing delay, so every
  operand keeps its capture cycle. The column gains 48 flip-flops (64 in the
  new stage, 16 address registers gone).
- **Testbench and model** (tb/cgra_tb.sv, model/cgra_model.py,
  model/make_cases.py, tests/cases/regfile_script.hex). The model runs a
  column's groups op by op with reads before the cycle's write, and the
  script's two parts come from it. The script runs in the ``operands`` run
  and alone as ``+test=regfile``, since sign-off allows a bench twelve runs
  and both levels have twelve.
- **Specification** (doc/spec.rst, doc/interface.rst). The E-stage table has
  E0 to E7, the schedule of one period gives 14 cycles from phase 0 to the
  output registers, and Operand timing gives the third cycle and seven
  cycles.
- **Hand-off** (scripts/handoff_sdc.tcl, scripts/handoff_check.tcl,
  flow/handoff.mk). The hand-off session drops ``column_clock_driver``
  before it reads the constraints. Each read-back reads the signed-off
  constraint set as sign-off does (no flow settings, its other commands left
  out, its ports found on the netlist) and compares the driving cell of
  every port with the written SDC. ``make handoff-bad`` gives it an SDC with
  the ``sg13g2_buf_16`` on ``core_clk``, which it must refuse.

Release run 1.4
---------------

``make signoff`` started at 10:40 UTC on a clean clone of commit
``6795f66``, with the specification's lock beside it and an empty build
folder, and ended at 12:38 UTC with exit 0 (7,066 s). ``make -j4 handoff``
followed (133 s), then ``make handoff-bad``. ``make antenna-strict`` ran on
the same build's array GDS beside the array's sign-off (789 s). A build of
6b802ed, the RTL change alone, had run the column to its views beside it
from 09:52 UTC. Its stage lines equal those below to the digit, and its
column, under sign-off's timing checks alone, gave the same +0.044 ns.

- **Column**, synthesis to views in 54 minutes (10:40 to 11:34 UTC), with
  20,883 cells at synthesis (20,754 on release 1.3).

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS / TNS (ns)
     - Fast hold (ns)
   * - Clock tree
     - -0.017 / -0.05
     - +0.033
   * - Global route, after leaf balance (skew 0.177 ns) and repair
     - -0.157 / -0.16
     - +0.013
   * - Detailed route, extracted (0 violations, 0 antenna violations)
     - -0.140 / -0.86
     - +0.012
   * - Repair on the extracted wires, extracted again
     - -0.401 / -0.70
     - +0.033
   * - First ECO round (13 leaves trimmed), extracted (skew 0.188 ns)
     - -0.411 / -0.41
     - +0.023
   * - Second ECO round (1 leaf trimmed), extracted
     - +0.022 / 0
     - +0.037
   * - Last round, final with the flow's extraction (skew 0.176 ns)
     - +0.002 / 0
     - +0.042

The repair on the extracted wires put a ``sg13g2_buf_1`` (``wire15367``)
on the fanout of ``dpu_outputs[10]``, where it drove 160 fF with 1.0 ns of
slew, and the path to ``win_w_out[10]`` fell to -0.41 ns. It is a
``sg13g2_buf_4`` in the final netlist. The ECO rounds (14 drive buffers and
18 resized cells in the first, 14 and 13 in the second, 16 and 16 in the
last) closed the path in the second round. Which step resized that buffer
was not read from the logs, which count the changes without naming them.

- **Column sign-off** (11:34 to 11:46 UTC)::

     SIGNOFF PASS column: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- **Array**, floorplan to GDS on the column's new views (11:34 to 11:55
  UTC). Placed +0.278 ns, clock tree -0.047 ns, detailed route extracted
  +0.474 ns, final +0.471 ns with the flow's extraction, hold +0.076 ns.
  Array sign-off ended at 12:13 UTC::

     SIGNOFF PASS array: 30 passed; not applicable: frozen, rebuilt, faults, record

- **Own checks**, every one PASS (lines from the make log)::

     flat func slow: setup WNS 0.240 ns TNS 0.000 ns, hold WNS 0.198 ns TNS 0.000 ns
     flat func fast: setup WNS 2.630 ns TNS 0.000 ns, hold WNS 0.041 ns TNS 0.000 ns
     flat shift slow: setup WNS 6.822 ns TNS 0.000 ns, hold WNS 0.198 ns TNS 0.000 ns
     pass u_column_0 skew                                0.187 ns, limit 0.25 ns
     pass spread of the column pins                      0.028 ns, limit 0.10 ns
     clock slew func slow: 20261 clock pins, worst 0.198 ns at u_column_0/clkbuf_leaf_162_core_clk_regs/A, limit 0.300 ns
     PASS summed static drop within 3% on every rail
     PASS 8 chains shift 0011 through
     PASS 9 chains shift 0011 through
     PASS no control output unknown after reset

- **Hand-off.** Every view read back. Each SDC read-back now prints the
  driving-cell comparison, and ``make handoff-bad`` saw the new refusal::

     readback driving cells of 256 ports compared with constraints/column_func.sdc
     readback cgra_column cgra_column_func_slow slow: setup -0.025 ns, hold 0.156 ns, 459 ports within 0.0000 ns of the layout's slack
     handoff-sdc-driver refused its bad input: FAIL port core_clk has driving cell sg13g2_buf_16/X in build/handoff/bad/driver.sdc against sg13g2_buf_4/X in constraints/column_func.sdc

- **Strict antenna deck**::

     Ant.b_Metal5: 2 markers, worst ratio 200.2
     PASS every marker is of Ant.b at a ratio of at most 220 against its limit of 200, which may stand

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3
   * - Column setup / hold at sign-off
     - +0.044 ns (``win_e_in[0]`` to ``g_dpu[2].u_dpu.operand_a[0]``) / +0.061 ns
     - +0.041 / +0.069 ns
   * - Array setup / hold at sign-off
     - +0.609 / +0.097 ns
     - +0.696 / +0.063 ns
   * - Cells placed, column / array top
     - 29,332 / 13,764
     - 28,777 / 13,787
   * - Column die
     - 679.2 x 1,680 um, 1,141,056 um2
     - 678.24 x 1,680 um, 1,139,443 um2
   * - Column alone, mean arrival / skew at slow
     - 2.010 / 0.185 ns
     - 2.053 / 0.213 ns
   * - Column skew in context, slow / fast
     - 0.187 / 0.110 ns
     - 0.206 / 0.133 ns
   * - Insertion / skew over both levels, slow
     - 3.706 / 0.216 ns
     - 3.720 / 0.272 ns
   * - Flat func setup at slow / hold at fast
     - +0.240 / +0.041 ns
     - +0.456 / +0.042 ns
   * - Worst lane feedthrough in context
     - 1.297 ns against 1.40 ns
     - 1.216 ns
   * - Clock slew, worst at slow / typical / fast
     - 0.198 / 0.166 / 0.149 ns
     - 0.286 / 0.233 / 0.197 ns
   * - Static IR drop, column / array / summed
     - 0.067% / 0.127% / 0.08%
     - 0.068% / 0.125% / 0.08%
   * - Power on the workload at typical, array / one column
     - 131.9 / 25.67 mW
     - 129.0 / 24.91 mW
   * - Coverage and mutants
     - unchanged (column 100% and 99.0%, 30 of 30 and 19 of 20; array
       97.9% and 96.1%, 29 of 30 and 18 of 20)
     - the same
   * - ``make antenna-strict``
     - 2 gates at 200.2, within 220
     - no marker
   * - ``make -j4 handoff``
     - 133 s
     - 279 s

What was not done or stays open
-------------------------------

- **Two Liberty revisions.** Sign-off's timing reads the flow platform's
  copy of the kit's cell Liberty (revision 0.1.3, in its generated
  ``sta.tcl``). The flow, the own checks and the hand-off read the kit's
  own (revision 0.1.4). On the column's worst path the two differ by
  0.07 ns: sign-off gives +0.044 ns, and a probe in ``sta`` with the kit's
  Liberty and the column's constraint set gave -0.029 ns on sign-off's
  slow parasitics and on the hand-off's. The hand-off read-back gives
  -0.025 ns on its resolved SDC. The path is a lane input, which in the
  array takes 4.343 ns of its 5.5 ns budget, and flat timing with the kit's
  Liberty meets setup by 0.240 ns. The cause of the gap inside the
  Liberty files was not read.
- **Scan chains.** The column's chains grew from 264 or 265 to 270 or 271
  flip-flops with the read-data stage.
- ``make cell-kinds`` was run on the release build and passed, and
  ``runs/cell_kinds.rst`` was not rewritten from it.
- The bench holds twelve runs, sign-off's limit, so the ``regfile`` script
  runs inside the ``operands`` run.
