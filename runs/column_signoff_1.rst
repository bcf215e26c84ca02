First full signoff run of the column
====================================

``signoff run signoff/column.toml -j 6`` on the routed column
(``build/column/final.odb`` and ``final.gds`` of the first routing, with the
clock tree, scan chains of 264 and 265 flip-flops, and fill). It took 20.5
minutes and ended in ``SIGNOFF FAIL`` with 24 checks passed.

Passed: lock, design, bench (12 runs through all four instances), coverage
(98.7% of lines, 98.1% of branches), mutants (29 of 30, and 14 of 20 in
control), gatesim (24 runs), size, structure, equiv and rtl (with
``scan_en`` = 0), crossings, placement, macros, grid, routing (0 router
violations), power (26.3 mW on the workload), ir (0.05% of drop, fed at the
TopMetal1 pins), drc and lvs (the SRAMs as the kit's black boxes), corners,
parasitics, constrained, exceptions and sdc.

Failed, with the tool's own lines::

    FAIL  antenna      fail nets: 23 nets break an antenna rule: ... _12612_ on Metal3 at place8246/A (ratio 261.45, at most 200.00)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.45114 ns (at least 0), win_e_in[5] to g_dpu[3].u_dpu.u_multiplier.g_booth[2].negate$_DFF_P_/D; 24 of 4413 endpoints miss
                       fail output_setup/func/slow_1p08V_125C: -0.29858 ns (at least 0), dpu_outputs[11]$_DFFE_PN0P_/Q to win_w_out[11]; 15 of 203 endpoints miss
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 177.49 ps (at most 150), bank_data[42]$_DFF_P_/CLK; 1 of 2117 pins over
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 24 pins over; worst _19336_/A_N 3.015 ns (at most 2.507)
                       fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_context.g_shadow_word[0].shadow_word[0]$_DFF_PN0_/Q 327.7 fF (at most 300)
                       fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[4], scan_in[5], scan_in[6], scan_in[7]
    ERROR record       runs/signoff.csv has no row for column

Diagnosis, from the reports:

- The setup misses are lane paths. Lane inputs reach the operand registers
  (C, 2.94 ns in the column; the netlist names the operand B flip-flop after
  the multiplier's Booth sign wire that it drives), and DPU output
  registers reach the west lane outputs (L, 1.94 ns). Extraction cost them
  about 0.4 ns over the routed estimate (-0.025 ns at detailed routing), so
  the lane nets need stronger drivers and a shorter route to the edges, not a
  new budget.
- The antenna faults are on long Metal3 and Metal4 nets; the router's repair
  ran without a ratio margin.
- The slew and capacitance misses are high-fanout nets (a shadow context bit,
  a fanout buffer) that repair left after routing, and the scan inputs
  stitched after port buffering have no buffer of their own.
- The clock tree has 2.05 ns of latency at slow (within 2.3 ns), but 0.465 ns
  of skew, against the plan's 0.25 ns, and one clock pin behind a weak leaf.

These are the next work on the column: antenna repair with a margin after
global routing, port buffers on the scan inputs, repair of slew and
capacitance after routing, and lane drivers. Every miss stands in
``signoff/pending`` with its figure.
