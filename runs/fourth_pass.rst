Fourth pass to GDS on both levels
=================================

The fourth pass carries the turned context memory (``floorplan_aspect``),
the boundary conditions of the column's pins and the array's budget file
(``boundary_conditions``). Its column starts from the clean run of
``make signoff`` at ``b4bf07d`` (``clean_run_1``), whose stages up to the
repair after extraction (``5_3_post``) are kept, since nothing ahead of them
changed. The ECO rounds were rebuilt with the fixes that the clean run called
for, in the main build folder.

Column
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS / TNS (ns)
     - Fast hold (ns)
   * - Repair after extraction, extracted (clean run)
     - -0.684 / -1.00
     - +0.044
   * - First ECO round, extracted
     - +0.006 / 0
     - +0.017
   * - Second ECO round, extracted
     - -1.190 / -1.85
     - +0.030
   * - Last round, extracted (final)
     - +0.002 / 0
     - +0.030

The second round again left a repair buffer that routing made slow: a
``sg13g2_buf_1`` that drove 213 fF on the way from ``dpu_outputs[36]`` to
``win_e_out[36]`` (1.05 ns)::

     2    0.069    0.080    0.245    3.028 ^ fanout15173/X (sg13g2_buf_8)
     8    0.213    1.341    1.051    4.080 ^ fanout15260/X (sg13g2_buf_1)

The last round reads the second round's extracted wires. It raised 38 cells
by their miss and added 34 ``sg13g2_buf_8`` where a driver had no larger
size, gave ``test_mode`` a repaired tree whose 19 buffers are all
``sg13g2_buf_8`` (its first tree had 3.07 ns at its far buffers once routed),
repaired hold, and split the active-context clock root, which drove 16
buffers, into two ``sg13g2_buf_8`` of 8 each. It routed 719 nets again with
no violation. The flow's own extraction at the final database gives::

   stage 6_final: slow worst slack 0.002 ns, tns 0.00 ns, fast hold 0.030 ns
   clock core_clk at slow: 2117 registers, insertion 1.991 to 2.229 ns, mean 2.087 ns, skew 0.237 ns
   clock core_clk at fast: 2117 registers, insertion 0.820 to 0.961 ns, mean 0.880 ns, skew 0.140 ns

One pin stays at its limit in the flow's report, bank 1's ``A_DIN[13]`` at
0.60 ns against the SRAM's 0.60 ns.

Array
-----

The array was taken from synthesis to its second ECO round in a build folder
of its own, stage by stage with the flow's scripts, on the column's views of
00:59 UTC, which were written before the last round's ``test_mode`` tree was
fixed. That change lies inside the column and moves none of its port arcs
that the array times, and the array's sign-off run read the final views. Its
last round was then run and its final database, netlist and GDS were made by
make, with the final column merged in.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS / TNS (ns)
     - Fast hold (ns)
   * - Placed
     - +0.176 / 0
     - -0.447
   * - Clock tree and repair
     - -0.333 / -3.02
     - +0.030
   * - Global route, repaired
     - +0.548 / 0
     - +0.063
   * - Detailed route, extracted
     - +0.396 / 0
     - +0.077
   * - Repair after extraction, extracted
     - -1.749 / -3.50
     - +0.080
   * - First ECO round, extracted
     - +0.194 / 0
     - +0.052
   * - Last round, final (flow's extraction)
     - +0.194 / 0
     - +0.054

Placement put 792 boundary buffers at the column pins (492 driving a column
input, 300 loading a column output) and kept the 384 lane nets between the
columns from repair.

Correction, found after this pass: the count was of ``insert_buffer`` calls,
and 249 of the 300 output calls inserted nothing. Each of those column
outputs loads one flat register (``xb_wdata`` into ``u_crossbar.spine_wdata``),
whose escaped name ``get_pins`` read from a one-element Tcl list as a pattern
and did not match (RSZ-3015, a warning only). The net was kept from repair
all the same. This layout therefore had 543 boundary buffers, 492 driving and
51 loading, and 249 column outputs drove their register over a kept net. It
was found when the array was rebuilt from its clock step for the chain-end
fix and one such net, ``column_wdata[22]``, reached a slew of 1.03 ns, which
the ECO could not mend (RSZ-3017). The release run (runs/clean_run_2.rst)
was made with the fix. The array's first sign-off run on this layout failed
its parasitics check on 525 nets and its fanout check on ``reg_clk``::

   fail slow_1p08V_125C: 525 of 13636 loaded nets have no or partial parasitics
   (unrouted or open?): boundary_in_1185650, boundary_in_1195651, ...
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_reg_clk/X 16 (at most 8)

``insert_buffer`` appends the same number to a buffer's name and to its net's,
so each stub net was named as its buffer, and the extraction's name map then
read their parasitics for no pin. The array's last round renames the 544 nets
that carry an instance's name and splits the ``reg_clk`` root as the column's
last round does. That run was stopped, and the sign-off run recorded in
``array_signoff_4`` was made on the final database.
