Run 7: a clock input buffer in each column, clock slew in the column alone, a second last round and a last ECO (column signed off, array not rebuilt)
=====================================================================================================================================================

Release 1.4 (runs/clean_run_6.rst) signed off both levels, and the own
clock-slew check passed on it. Run alone under its own constraint set, with
the specification's ``sg13g2_buf_4`` on ``core_clk``, its column had three
clock pins over the SDC's 0.3 ns clock-path limit at slow, in both modes.
Sign-off does not judge the clock-path limit, and the own check measured
both levels flat only, where the array's trunk buffer drives each column's
pin. This record gives the cause, the changes, a trial build that found
three more faults, a ``make signoff`` of commit ``93fd8d7`` from a clean
clone with an empty build folder, which was stopped in the array's flow, and
the column's last ECO and sign-off. The array was not rebuilt on the new
column, so this run is no release: the last release stays 1.4.

Cause
-----

The column's ``core_clk`` pin drove about 1 mm of wire (0.6 um wide) to two
loads: the macro tree's first delay buffer (``delaybuf_35_core_clk``, 136 um
up) and the register tree's root (``clkbuf_0_core_clk``, 786 um up). With a
``sg13g2_buf_4`` at the pin, that wire took the root's input to 0.325 ns and
the delay buffer's to 0.311 ns in sign-off's extraction at slow. The column's
flow timed the pin with the array trunk's ``sg13g2_buf_16``
(``column_clock_driver`` in its setup), so its repair never saw it either.

The own check, run alone on the column of the commit before the change
(6f84801, rebuilt here to its first extracted repair, 5_3_post, and read with
the flow's extraction at slow), shows the same three pins::

   clock slew column func slow: 4328 clock pins, worst 0.347 ns at clkbuf_0_core_clk/A, limit 0.300 ns
   over: 0.347 ns at clkbuf_0_core_clk/A
   over: 0.331 ns at delaybuf_35_core_clk/A
   over: 0.329 ns at core_clk
   FAIL 3 clock pins over the limit of 0.3 ns

Changes
-------

- **Clock input buffer** (flow/column/clock.tcl, flow/column/setup.tcl).
  After the tree is built, a ``sg13g2_buf_16`` (``clock_input``) beside the
  pin takes both loads of the port net, and the 0.6 um routing rule moves to
  its output net. The pin now sees one buffer input, whichever cell drives it.
  The buffer is joined to the supplies before it is marked ``dont_touch``,
  since ``global_connect`` passes over such a cell (ODB-0383).
- **One clock driver in every session** (constraints/column_func.sdc,
  constraints/column_shift.sdc, scripts/handoff_sdc.tcl).
  ``column_clock_driver`` is gone, and the flow, sign-off, the views and the
  hand-off all time the pin with the ``sg13g2_buf_4``.
- **Own check** (scripts/clock_slew.tcl, scripts/column_session.tcl,
  Makefile). ``make clock-slew`` now also measures the column alone, on its
  final netlist with sign-off's extraction and ``constraints/column_MODE.sdc``,
  in both modes at every corner. ``make own-checks-bad`` gives it a column
  limit of 0.05 ns (tests/cases/column_func_clock_tight.sdc), which it must
  refuse.
- **A second last round** (flow/column/last_round.tcl, flow/lib/reports.tcl,
  Makefile). The leaf trim of the ECO rounds is the procedure
  ``trim_leaves``, which the last round now calls as well, and the last round
  runs twice (``5_6_last``, then ``5_7_last`` on the extracted wires of the
  first). The trial build below gives the reason.
- **Specification** (doc/spec.rst, sections Clock structure and Boundary
  conditions) and the integration notes say what the column's pin drives.

Trial build of 73b07ac
----------------------

The change was first built on the column alone, from the placement of the
6f84801 build (the placement does not read the changed files) to sign-off
(19:00 to 20:00 UTC). The clock-path slew was met: the own check alone on
the column read 0.187 ns at ``clkbuf_0_core_clk/A`` on the second ECO
round's wires. Sign-off of the column failed three checks, which the change
itself and the last round's routing caused:

- ``grid`` and ``ir``: ``clock_input/VDD`` and ``VSS`` were on no net, since
  the buffer had been marked ``dont_touch`` before the supplies were joined.
- ``electrical``: nine data inputs of the context SRAM over the SRAM's
  0.595 ns pin limit (``A_DIN[12]`` 0.727 ns). On the second ECO round's
  wires they were at most 0.567 ns; the last round's routing moved their
  nets (``net10923`` from 523 to 734 um), and no stage looked again.
- The same routing detoured two clock nets (``clknet_5_11_0_core_clk_regs``
  from 527 to 806 um, ``clknet_1_0__leaf_core_clk`` from 764 to 378 um),
  and the column's register spread rose from 0.214 ns on the second ECO
  round's wires to 0.307 ns at sign-off. Sign-off's ``clocks`` check passed,
  since it holds no skew limit; the own clock-tree check holds each column to
  0.25 ns.

Setup (+0.038 ns) and hold (+0.062 ns) passed at sign-off, as did every
other check (27 of 30).

Build of 93fd8d7
----------------

``make signoff`` started at 20:03 UTC on a clean clone of commit
``93fd8d7``, with the specification's lock beside it and an empty build
folder. Its column stages gave the trial's stage lines to the digit up to the
first last round, where the trial had been stopped.

- **Column**, synthesis to views (20:03 to 22:35 UTC, beside the trial's
  last round and a CI dry run until 20:47), 20,883 cells at synthesis. The
  first last round left 42 leaves more than 0.16 ns early on its extracted
  wires, and the second trimmed them. Final with the flow's extraction:
  +0.017 ns, hold +0.034 ns, register spread 0.203 ns at slow.
- **Column sign-off** of that layout (22:35 to 22:50 UTC)::

     SIGNOFF FAIL column (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

  ``electrical``: ``net10312``, driven by the ``sg13g2_buf_1``
  ``place10312``, at 1.061 ns on six loads at slow against 1.0 ns.
  ``clocks``: 156.2 ps at ``u_rf0.g_word[15].word[9]$_DFF_PN0_/CLK`` at
  typical against the 150 ps that sign-off holds clock pins to there,
  behind the trim buffer ``clock_trim_615401`` (a ``sg13g2_buf_8`` for four
  registers). Setup +0.040 ns and hold +0.062 ns passed.
- **Last ECO** (commit ``6f6a9c6``, flow/column/eco_fix.tcl, stage
  ``5_8_fix``). The two cells were made a ``sg13g2_buf_4`` and a
  ``sg13g2_buf_16`` on the routed database of the second last round, and
  the 21 nets of the cells that changed or moved were routed again (0
  violations). The stage ran, with the final stage, the GDS and the views,
  in a worktree of ``6f6a9c6`` on a copy of the release build's column
  (22:47 to 22:58 UTC), by ``make -o build/column/5_7_last.odb
  final-column views-column``. The stage's own report line shows no slack,
  since the stage reads no constraints. Final with the flow's extraction:
  +0.017 ns, hold +0.034 ns, register spread 0.203 ns. The column's
  abstract is the same file as before the ECO, its slow latency view moved
  by 1 ps, and its timing views by at most 0.028 ns in any table entry.

- **Column sign-off** after the ECO (in the worktree of ``6f6a9c6``,
  23:07 to 23:27 UTC, with ``signoff run signoff/column.toml -j 8
  --record`` as the Makefile runs it; a first start at 22:58 was stopped
  after it found no ``1_synth.v`` in the copy, which was then completed from
  the release build)::

     SIGNOFF PASS column: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  Setup +0.040 ns at slow, hold +0.062 ns at fast, 29,331 cells placed,
  mean register arrival 1.917 ns and skew 0.203 ns at slow, port skew
  0.120 ns, IR drop 0.067%, 25.83 mW at typical. ``runs/signoff.csv`` holds
  these column figures; its array figures are release 1.4's.
- **Own clock-slew check, column alone**, on the same layout with sign-off's
  extraction, every mode and corner PASS::

     clock slew column func slow: 4383 clock pins, worst 0.179 ns at u_context.g_shadow_word[1].shadow_word[8]$_DFF_PN0_/CLK, limit 0.300 ns
     clock slew column func typ: 4383 clock pins, worst 0.152 ns at clkbuf_leaf_173_core_clk_regs/A, limit 0.300 ns
     clock slew column func fast: 4383 clock pins, worst 0.140 ns at clkbuf_leaf_173_core_clk_regs/A, limit 0.300 ns

  The shift lines are the same. At the three pins that were over the limit,
  ``clkbuf_0_core_clk/A`` reads 0.170 ns (0.325 ns before),
  ``delaybuf_35_core_clk/A`` 0.111 ns (0.311 ns) and the ``core_clk`` port
  about 0.054 ns, the input slew of the clock input buffer. With the column
  limit set to 0.05 ns (the own check's bad input) the check fails:
  ``FAIL 2931 clock pins over the limit of 0.05 ns``.
- **Array.** The array's flow on the column views of the build before the
  ECO had reached its first ECO round (5_4_eco) at 23:30 UTC, 60 minutes in,
  against 21 minutes for the whole array flow of release 1.4 while nothing
  else ran. It was stopped there, since the session's time did not allow its
  flow and sign-off. Neither the array's sign-off, the own checks over both
  levels (flat timing, per-port table, clock tree, flat clock slew, IR sum,
  TopMetal2 spacing, scan shift), the hand-off nor ``make own-checks-bad``
  ran on this column.

What was not done or stays open
-------------------------------

- **The array** was not rebuilt or signed off on the new column. The new
  column changes the array's view of it: the ``core_clk`` pin now carries
  one buffer input instead of about 0.3 pF of wire. Alone at sign-off the
  column's mean register arrival is 1.917 ns, against 2.010 ns on release
  1.4, where the ``sg13g2_buf_4`` drove the wire itself. The flow's clock
  step, which timed the old pin with the array trunk's ``sg13g2_buf_16``
  and times the new one with the ``sg13g2_buf_4`` ahead of the input
  buffer, read the mean at 1.847 ns against 1.723 ns at slow, so in context
  the column's insertion from its pin is about 0.12 ns longer than before. The array's trunk, its delay match and every in-context figure
  must be read again from a full run.
- **The last round does not converge by itself.** Its routing reroutes
  500 to 600 nets and moved clock and SRAM input wires by hundreds of
  microns on both builds. The second last round trimmed 42 leaves, and its
  own routing then left one data net over 1.0 ns and one clock pin over
  150 ps at typical, which the last ECO mends by name. The ECO's list fits
  only this layout: on another layout the stage stops on a missing name or
  another master.
- **Trim buffers sized up.** The last round makes every buffer that it adds
  of size 1, 2 or 4 a ``sg13g2_buf_8``, and that takes in the
  ``sg13g2_buf_4`` trim buffers that the round itself adds (42 in the
  second last round), so they delay their leaves by a ``sg13g2_buf_8``'s
  delay instead. This was seen in the log and not changed.
- **Two Liberty revisions**, as on release 1.4: sign-off reads the flow
  platform's copy (0.1.3), the flow and the own checks the kit's (0.1.4).
- ``make cell-kinds`` was not run.
