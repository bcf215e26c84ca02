First synthesis and the DPU count
=================================

Both levels were synthesized at full size from the first complete RTL with
``flow/synth.tcl`` (yosys with read_slang, delay-oriented ABC mapping to the
slow library, SRAM macros and the clock gate cell as black boxes, the column as
a black box in the array).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Clock gates
     - Standard-cell area (um2)
     - Macro area (um2)
   * - Column (``cgra_column``)
     - 20,880
     - 2,117
     - 37
     - 271,283
     - 310,064
   * - Array top, own logic (``cgra_array``)
     - 7,433
     - 1,894
     - 0
     - 143,021
     - 379,845

The cell counts include the macros. The tool's own lines::

    column/1_synth.stat.rpt:    20880 5.81E+05 cells
    array/1_synth.stat.rpt:      7433 5.23E+05 cells

An area-oriented mapping of the same column RTL gave 14,902 cells and
257,630 um2, but its 40-bit accumulator missed the period by 1.43 ns because
the prefix adders were mapped as ripple chains. The delay-oriented mapping is
kept.

``DPU_COUNT`` stays at 4. The sustained workload, a four-tap complex FIR at one
sample in and one out per cycle, needs exactly 16 real MACs per cycle, which
three DPU cells per column (12 MACs per cycle) cannot give, and the 128-bit
context packs exactly four 20-bit DPU fields. A count of 3 would probably come
nearer the planned 16,500 cells, but it would miss the throughput goals, so
neither 3 nor 5 was synthesized.

The column comes out 27% above its 16,500-cell estimate and the top's own logic
at about half of its 14,000-cell estimate. The average cell is about 13 um2,
not the 22 um2 of the estimate, so the outlines were recomputed from the
synthesized areas (see the column and array placement records).
