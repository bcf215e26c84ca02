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
