Boundary conditions of the column's pins
========================================

The per-port table of the third pass found five lane feedthroughs at 1.442
to 1.536 ns in context against 1.40 ns, while each column met its own bound.
The column's constraints gave every input a ``sg13g2_buf_4`` driver and
every output 10 fF. Repair then sized the lane output buffers for 10 fF
(``sg13g2_buf_1``), and placement put the lane input buffers up to 342 um
inside the column, so in context one column's ``sg13g2_buf_1`` drove the
other column's wire to its input buffer (86 fF, 0.496 ns). On the south edge
the array left ``sg13g2_buf_1`` drivers with 1.2 to 1.5 ns of slew on
column pins, and ``ctx_switch_id[4]`` reached ``u_column_0`` at 3.349 ns
against 3.2 ns.

The fix gives every data pin a ``sg13g2_buf_4`` on both sides of the edge
(specification, section Boundary conditions). The column's lane port
buffers are sized to ``sg13g2_buf_4``, placed at their pins and kept from
repair. The array puts a boundary buffer at every column pin that its logic
drives or loads and keeps the stub to the pin, and the lanes between columns
run pin to pin. The constraint sets of both levels carry a 1.0 ns data and a
0.3 ns clock transition limit, and the column's inputs are driven by a
``sg13g2_buf_4`` whose own input has 1.0 ns of transition, with 15 fF on
every output. The array's side of every column pin is held to its budget by
an implementation-only constraint file while the array is repaired.

The column was taken to global routing three times on the third pass's
floorplan and synthesized netlist, each from its own build folder.

1. Lane port buffers at their pins and each hop's last cell moved onto its
   lane's height, where global placement had put it. The hop's weak
   ``sg13g2_o21ai_1`` then drove 31 fF across half the column, and the
   feedthrough took 1.526 ns::

     1    0.031    0.493    0.436    8.693 ^ _18618_/Y (sg13g2_o21ai_1)
     1    0.039    0.149    0.371    9.064 ^ wire12642/X (sg13g2_buf_2)
     1    0.027    0.046    0.182    9.246 ^ place8446/X (sg13g2_buf_8)
     1    0.020    0.057    0.160    9.406 ^ output281/X (sg13g2_buf_4)

2. The hop's last cell beside the output buffer, with the buffers that
   placement had put between them removed (122). The feedthroughs passed,
   and the worst path became the west hop's select register to
   ``win_w_out[16]`` through a ``sg13g2_nor2_1`` that drove 52 fF
   (0.704 ns) to the hop's last cell.
3. As 2, and also each gate that feeds only the hop (132) placed beside it.
   This is the change kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS / TNS (ns)
     - Clock tree WNS / TNS (ns)
     - Global route, repaired WNS / TNS (ns)
     - Hold at fast (ns)
   * - Third pass
     - -0.009 / -0.01
     - -0.102 / -0.46
     - -0.035 / -0.04
     - +0.048
   * - 1, hop on its line
     - -0.089 / -0.28
     - -0.116 / -0.77
     - -0.125 / -0.41
     - +0.050
   * - 2, hop beside the output buffer
     - -0.261 / -0.49
     - -0.046 / -0.15
     - -0.064 / -0.16
     - +0.051
   * - 3, and its gates
     - -0.054 / -0.27
     - -0.047 / -0.24
     - +0.031 / 0
     - +0.050

Global routing had no overflow in any run. The first attempts failed in the
flow before timing: resized registers that were fixed beside the SRAM pins
overlapped their neighbours (DPL-0033), so they are released after global
placement. Cells kept from repair are skipped by ``global_connect``
(ODB-0383), so they are connected first. ``repair_design`` stops (RSZ-3006)
on a net whose load is a kept cell, so the array keeps the stub net between
its boundary buffer and the column pin instead of the buffer.

On the array, the third pass's floorplan and column views were placed with
the boundary buffers (792 counted, of which 492 drive a column input; 249
of the output buffers were in fact not inserted, see the correction in
runs/fourth_pass.rst) and the budget file. Placement ended at +0.095 ns against +0.155 ns, with the
budgets of the core reset and the ``ctx_`` inputs as the worst paths::

   Startpoint: u_core_reset.stage[1]$_DFF_P_
   Endpoint: boundary_in_05770/X (internal path endpoint)
                                        0.041   slack (MET)

These runs judged placement and global routing only. The full pass with
these changes and its per-port table are recorded with the pass.
