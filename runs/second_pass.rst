Second pass to GDS on both levels
=================================

The first full signoff run of the column read -0.451 ns of setup where the
flow had read -0.010 ns. Three causes were found in the flow and corrected
before this pass.

- The platform's estimates put 2 ohm on each via, where the technology LEF
  and the sign-off extraction put 20 ohm (Via1 to Via4).
- Every corner used the nominal capacitance of the kit's extraction rules.
  The slow corner now takes 1.12 times and the fast corner 0.88 times that
  capacitance, in the estimates and in every extraction of the flow.
- The column's timing views were written without wire parasitics, since
  the extraction of the abstract step was never read into the timer. The
  column's Liberty then gave a clock latency of 1.43 ns at slow against
  1.80 ns with the wires, and the array matched its own registers to the
  shorter figure (0.908 ns of skew over both levels on the first pass).

Column
------

``make final-column views-column``, eight threads in routing. The clock tree
experiments below were run on the placed column (``3_place.odb``), each from
clock tree synthesis to global routing without balancing, and judged on the
routed estimate at slow.

.. list-table::
   :header-rows: 1

   * - Clock layers, buffer distance, cluster diameter
     - Insertion at placement (ns)
     - Insertion after global route (ns)
     - Skew after global route (ns)
   * - Metal2 to Metal5, 150 um, 60 um (first pass)
     - 1.896 to 2.387
     - 1.886 to 2.517
     - 0.631
   * - Metal3 to Metal5, 300 um, 100 um (taken)
     - 1.707 to 2.118
     - 1.650 to 2.180
     - 0.530
   * - Metal2 to Metal5, 300 um, 100 um, balanced levels
     - 1.707 to 2.118
     - 1.641 to 2.333
     - 0.693

The leaves are no longer balanced on the placement estimate (370 buffers on
the first pass, 662 with the new via resistance, which then pushed the latest
register to 2.90 ns at global route). They are balanced on the routed
estimate instead, a buffer a round, up to the 98th percentile of the leaf
means: 409 buffers took the skew from 0.569 to 0.179 ns there. The ECO
stage on the routed column then gave one more buffer to the 66 leaves that
extraction left more than 0.16 ns early, and sized the cells of the paths that
still missed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS / TNS (ns)
     - Fast hold (ns)
     - Clock at slow (ns)
   * - Placed
     - -0.106 / -0.43
     - -0.237
     - -
   * - Clock tree and repair
     - -0.105 / -0.39
     - +0.024
     - 1.710 to 2.160
   * - Global route, before repair
     - -0.792 / -36.1
     - -0.032
     - 1.735 to 2.304
   * - Global route, balanced and repaired
     - -0.121 / -0.60
     - +0.051
     - 2.125 to 2.304
   * - Detailed route, extracted
     - -0.042 / -0.16
     - +0.008
     - 1.939 to 2.225
   * - Repair after extraction, extracted
     - -0.041 / -0.10
     - +0.033
     - 1.945 to 2.228
   * - ECO, extracted (final)
     - -0.038 / -0.04
     - +0.040
     - 2.058 to 2.245

Detailed routing ended with no router violation and no antenna fault after
each round. Figures of the flow are taken with a ``sg13g2_buf_4`` driving the
clock port, which the array replaces by its trunk.

Array
-----

``make final-array`` on the column views of the second pass. The array's
registers are matched to the column's mean register latency (1.796 ns at slow,
written with the views), 15 buffers ahead of the register root putting them at
3.874 ns against the columns' 3.885 ns. The sample buffers' clock pins were
given five buffers each (0.72 ns), because their write paths missed while
their read paths had over 2 ns to spare. Two ECO rounds on the routed array
strengthened the drivers that extraction showed over a slew or capacitance
limit, built a small buffer tree for ``test_mode`` (held by case analysis in
the flow, so repair had left it a single net across the die), and sized the
cells of the paths that still missed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS / TNS (ns)
     - Fast hold (ns)
   * - Placed
     - +0.188 / 0
     - -0.311
   * - Clock tree and repair
     - -0.039 / -0.10
     - +0.023
   * - Global route, repaired
     - +0.226 / 0
     - +0.050
   * - Detailed route, extracted
     - -0.870 / -3.58
     - +0.022
   * - Repair after extraction, extracted
     - -0.177 / -0.25
     - +0.036
   * - First ECO round, extracted
     - +0.146 / 0
     - +0.036
   * - Second ECO round, extracted (final)
     - +0.146 / 0
     - +0.036

Routing ended with no router violation and no antenna fault. The full
signoff runs of both levels and the own checks on this layout are recorded in
``column_signoff_2``, ``array_signoff_1``, ``array_signoff_2`` and
``own_checks_second``.
