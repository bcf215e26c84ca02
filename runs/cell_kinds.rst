Cell kinds of the third pass
============================

``make cell-kinds`` (``scripts/cell_kinds.tcl``) read the third pass's
databases of both levels: ``1_synth.v`` with its statistics, then every
stage from ``2_floorplan.odb`` to ``final.odb``. A cell belongs to the stage
whose database first holds it, and its kind comes from that stage's step and
the names that the step gives. The column's ``5_3_trim.odb`` is left from an
earlier trial and lies outside the chain, so it was not read. Counts are
standard cells without macros. The logic total includes antenna diodes and
leaves out fill, and it matches the 27,978 placed cells of the column.

.. list-table::
   :header-rows: 1

   * - Kind
     - Column, final
     - Array, final
     - Added by
   * - Synthesis
     - 20,752
     - 7,424
     - yosys, less the two tie cells that placement replaces
   * - Port buffers
     - 433
     - 153
     - ``buffer_ports``
   * - Scan
     - 17
     - 19
     - chain ports and ends, and the array's eight chain end gates
   * - Clock tree
     - 968
     - 503
     - tree builder, own balance, trunk and trim buffers
   * - Hold buffers
     - 369
     - 251
     - ``repair_timing -hold``
   * - Design repair
     - 3,638
     - 1,658
     - timing-driven placement, ``repair_design``, own ECO and reset H
   * - Timing repair
     - 112
     - 0
     - ``repair_timing -setup``
   * - Tie cells
     - 1,476
     - 1,786
     - ``repair_tie_fanout``, less 126 merged at the array's columns
   * - Antenna diodes
     - 213
     - 818
     - ``repair_antennas``, and 784 at the array's column edges
   * - Logic total
     - 27,978
     - 12,612
     -
   * - Fill
     - 43,473
     - 33,443
     - ``filler_placement``, listed apart
   * - Tap and decap
     - 0
     - 0
     - none placed by the flow

At the floorplan 2,117 flops of the column and 1,894 of the array became scan
flops, without a change in count. The floorplan's
``remove_buffers`` removed none.

The change is from the row above, so it holds what each stage added less what
it removed.

.. list-table:: Cells by stage, fill apart
   :header-rows: 1

   * - Database
     - Column
     - Change
     - Array
     - Change
   * - ``1_synth.v``
     - 20,754
     - -
     - 7,426
     - -
   * - ``3_1_global``
     - 24,315
     - 3,561
     - 8,733
     - 1,307
   * - ``3_2_resize``
     - 26,302
     - 1,987
     - 11,046
     - 2,313
   * - ``4_cts``
     - 27,175
     - 873
     - 12,478
     - 1,432
   * - ``5_1_grt``
     - 27,872
     - 697
     - 12,515
     - 37
   * - ``final``
     - 27,978
     - 106
     - 12,612
     - 97

Largest steps
-------------

In the column the timing-driven global placement keeps 3,111 buffers from its
``repair_design``, whose log found 686 fanout and 126 slew violations before
its first round. The report finds 725 column nets over the Liberty fanout
limit of 8 at the floorplan, tie nets aside, which need at least 2,410
buffers. The scan enable has no loads until the chains are stitched, and its
tree to the ``SCE`` pins holds another 376 design repair buffers.
``repair_tie_fanout`` gives each of the 1,476 tied pins its own tie cell.
The routed leaf balance of ``flow/route.tcl`` adds 382 of the 968 clock cells.

In the array, 784 of the 818 diodes stand at the column edges, because the
column abstract has no antenna values.

Constraints against context
---------------------------

Each repair buffer was traced through the buffers added after synthesis to
the cell or port that starts its net and to the pins that it ends on. These
column figures are measured. The 202 design repair buffers from input ports
are 138 on the lane inputs, 49 on the context write ports and 15 on
``xb_rvalid``.

.. list-table::
   :header-rows: 1

   * - Path
     - Hold buffers
     - Design repair
   * - From an input port other than ``scan_en``
     - 28
     - 202
   * - From ``scan_en`` to ``SCE`` pins
     - 0
     - 376
   * - To an output port
     - 0
     - 135
   * - Inside the column
     - 341
     - 2,925

Of the 341 hold buffers inside the column, 204 stand ahead of the SRAM
inputs. In the array, 206 of the 251 hold buffers lie between the columns'
outputs and the array's registers, and 32 on ``si_data``. The column's output
minimum delay of 0.0 ns does not describe that array side, and its cause was
not analysed here.

The following is inferred from the scripts and constraints and was not
measured in context.

- The minimum input delay of 0.0 ns is more pessimistic than the context,
  where each column input comes from a register's clock-to-output, an output
  buffer and a wire. At most the 28 hold buffers from input ports are due to
  it, 21 of them on ``xb_rdata``. The minimum output delay of 0.0 ns adds
  none.
- Every switching input has its own port buffer, so the ``sg13g2_buf_4``
  driving cell loads only that buffer's pin. The 10 fF output load reaches
  only the output port buffer. Neither figure can add cells behind the port
  buffers. In context a lane output drives the neighbour's wire to its port
  buffer (86 fF in the per-port table of the third pass), so for timing the
  load is optimistic rather than pessimistic.
- The 433 port buffers are the price of hardening the column. Sign-off
  requires a buffer at each switching port, and in context a lane hop between
  two columns passes an output and an input port buffer back to back. A flat
  build would not need them.
- The 130 design repair buffers toward the lane outputs and the 138 from the
  lane inputs are repeaters on the lane wires across the 720 um column. They would
  exist in context as well.
- The fanout floor, the scan enable tree, the tie cells and the clock tree do
  not depend on the port constraints.

Not checked
-----------

A cell that a stage added and removed again is not seen. The placement log
reports 195 output buffers inserted (RSZ-0028) while 188 remain in
``3_1_global.odb``. Resized cells are counted but not classified. The fanout
floor is a lower bound from load counts only. The in-context minimum arrival
at the column inputs and the cost of the hold margins (0.05 ns at the clock
tree and global route, 0.03 ns after extraction) were not measured.

``make cell-kinds-bad`` gave the report a column without ``4_cts.odb`` and
a column whose ``4_cts.odb`` is the placement's. It refused both::

    cell-kinds-missing refused its bad input: [ERROR FLW-0064] no database build/own/bad/cells_missing/4_cts.odb
    cell-kinds-stale refused its bad input: [ERROR FLW-0066] 541 cells of column match no rule

Fourth pass
-----------

``make cell-kinds`` on the fourth pass's databases (the column's last round
included, the array's up to its second ECO round, before its last round)
gives:

.. list-table::
   :header-rows: 1

   * - Kind
     - Column
     - Array top
   * - Synthesis
     - 20,752
     - 7,424
   * - Port buffers (the array's boundary buffers among them)
     - 433
     - 697
   * - Scan
     - 17
     - 43
   * - Clock tree
     - 984
     - 464
   * - Hold buffers
     - 370
     - 40
   * - Design repair
     - 4,121
     - 2,200
   * - Timing repair
     - 125
     - 74
   * - Tie cells
     - 1,476
     - 1,786
   * - Antenna diodes
     - 369
     - 847
   * - Logic total
     - 28,647
     - 13,575

The column gained 669 cells over the third pass, most of them in design
repair (4,121 against 3,638), which the new 1.0 ns transition limit drives.
The array's hold buffers fell from 251 to 40, because its boundary buffers
now stand between the columns' outputs and its registers.

Release run
-----------

``make cell-kinds`` on the release run's databases (runs/clean_run_2.rst,
every stage of both levels) gives the column's counts of the fourth pass
unchanged, and for the array top:

.. list-table::
   :header-rows: 1

   * - Kind
     - Array top, fourth pass
     - Array top, release run
   * - Port buffers (the array's boundary buffers among them)
     - 697
     - 945
   * - Scan
     - 43
     - 19
   * - Clock tree
     - 464
     - 468
   * - Hold buffers
     - 40
     - 42
   * - Design repair
     - 2,200
     - 2,184
   * - Timing repair
     - 74
     - 78
   * - Tie cells
     - 1,786
     - 1,786
   * - Antenna diodes
     - 847
     - 843
   * - Logic total
     - 13,575
     - 13,789

The port buffers grew by 248, against the 249 boundary buffers that the
fourth pass's placement had counted but not inserted (runs/fourth_pass.rst);
the one cell of difference was not traced. The scan cells lost the 24
chain-end gates on the links between columns.

Release run 1.1
---------------

``make cell-kinds`` on the release 1.1 run's databases (runs/clean_run_3.rst)
gives the column's counts of release 1.0 unchanged, since the column's
databases are 1.0's. For the array top:

.. list-table::
   :header-rows: 1

   * - Kind
     - Array top, release 1.0
     - Array top, release 1.1
   * - Port buffers (the array's boundary buffers among them)
     - 945
     - 945
   * - Scan
     - 19
     - 19
   * - Clock tree (the input buffer and branch among them)
     - 468
     - 470
   * - Hold buffers
     - 42
     - 41
   * - Design repair
     - 2,184
     - 2,197
   * - Timing repair
     - 78
     - 29
   * - Tie cells
     - 1,786
     - 1,786
   * - Antenna diodes
     - 843
     - 850
   * - Logic total
     - 13,789
     - 13,761

The clock tree gained the input buffer and the four branch buffers, and it
lost three of the delay buffers that match the registers to the columns
(11 against 14).

Release run 1.2
---------------

``make cell-kinds`` on the release 1.2 run's databases (runs/clean_run_4.rst),
against the column of releases 1.0 and 1.1 and the array top of release 1.1:

.. list-table::
   :header-rows: 1

   * - Kind
     - Column, 1.0 and 1.1
     - Column, 1.2
     - Array top, 1.1
     - Array top, 1.2
   * - Port buffers
     - 433
     - 433
     - 945
     - 945
   * - Scan
     - 17
     - 17
     - 19
     - 19
   * - Clock tree
     - 984
     - 1,074
     - 470
     - 471
   * - Hold buffers
     - 370
     - 373
     - 41
     - 41
   * - Design repair
     - 4,121
     - 4,083
     - 2,197
     - 2,205
   * - Timing repair
     - 125
     - 141
     - 29
     - 25
   * - Tie cells
     - 1,476
     - 1,476
     - 1,786
     - 1,786
   * - Antenna diodes
     - 369
     - 566
     - 850
     - 861
   * - Logic total
     - 28,647
     - 28,915
     - 13,761
     - 13,777

The column's antenna diodes hold the 432 that global routing puts beside the
SRAM inputs and the gates behind input pins (140 and 292), and the router's
own repair then needed 134 against 369. The column's clock tree gained 90
cells: the routed leaf balance put in 396 buffers (1.0: 366), and the ECO
rounds' leaf trim 122.

Release run 1.3
---------------

``make cell-kinds`` on the release 1.3 run's databases (runs/clean_run_5.rst),
against release 1.2:

.. list-table::
   :header-rows: 1

   * - Kind
     - Column, 1.2
     - Column, 1.3
     - Array top, 1.2
     - Array top, 1.3
   * - Port buffers
     - 433
     - 433
     - 945
     - 945
   * - Scan
     - 17
     - 17
     - 19
     - 19
   * - Clock tree
     - 1,074
     - 961
     - 471
     - 472
   * - Hold buffers
     - 373
     - 360
     - 41
     - 38
   * - Design repair
     - 4,083
     - 4,081
     - 2,205
     - 2,219
   * - Timing repair
     - 141
     - 121
     - 25
     - 25
   * - Tie cells
     - 1,476
     - 1,476
     - 1,786
     - 1,786
   * - Antenna diodes
     - 566
     - 576
     - 861
     - 859
   * - Logic total
     - 28,915
     - 28,777
     - 13,777
     - 13,787

The column's clock tree has 113 cells fewer than on release 1.2: with the
in-context driver the routed leaf balance put in 339 buffers (1.2: 396),
and the ECO rounds' leaf trim 67 (1.2: 122), and it took off one balance
buffer. The antenna diodes hold the same 432 that global routing puts
beside the SRAM inputs and the gates behind input pins, and the router's
own repair then added 144 (1.2: 134).
