Floorplan at the planned aspect
===============================

The third pass built the column at 720 x 1,580 um (1:2.19) and the array at
2,980 x 1,998 um (1.49:1), against about 1:2.5 and 1.3:1 in the
specification. The column width was taken from the length of the context
memory in R0 (685.5 um plus halos), and both heights followed from the
utilization targets. The memory's LEF allows R90 (``SYMMETRY X Y R90``), so
it can stand 219.8 um wide, and the column width can then follow from the
aspect.

The column floorplan now derives its width from 1:2.5 at 52% and turns the
context memory to R90 at the northwest corner, with its pin edge facing east
into the datapath. The runs below were made with ``make build/column/5_1_grt.odb``
(four threads in placement, eight in routing) on the third pass's
synthesized netlist, which is unchanged.

Column floorplan
----------------

The floorplan step gives::

    floorplan: cells 270786 um2, macros 310090 um2, core 668.6 x 1670.7 um at 52%, die 678.24 x 1680 um
    floorplan: window band 486.5 to 968.7 um, lane pitch 3.77 um
    floorplan: 123 context read registers fixed beside the context memory

The memory's Metal4 supply pins run east to west once it is turned, so the
Metal5 straps of the bank grid would run along them instead of across. They
are joined directly to the vertical TopMetal1 straps of the core grid through
stacked vias. A count of the vias on Metal4 over every supply pin shape of the
floorplan database gives:

.. list-table::
   :header-rows: 1

   * - Macro
     - Metal4 supply shapes
     - Shapes without a via
     - Vias per shape
     - Vias in all
   * - Context memory, R90
     - 112
     - 0
     - 1 to 4
     - 320
   * - Context memory, R0 (third pass)
     - 112
     - 0
     - 2 to 11
     - 880
   * - Each bank, MX
     - 104
     - 0
     - 2 to 10
     - 684

The shapes with one stack are the 32 short ``VDD!`` shapes along the pin
edge (47 um long). The 60 um strap pitch puts one ``VDD`` strap over them.

Pin access was run with ``pin_access`` on the placed column. It completed
with no pin left without an access point. It reported 131 of the memory's
Metal2 pins as off the routing grid (``[WARNING DRT-0418] Term
u_context.u_sram.u_macro/A_BM[15] has no pins on routing grid``), because the
pins are 0.26 um squares at a pitch down to 0.51 um, now met by Metal3 tracks
at 0.42 um. The banks had none. The router reaches such pins off track.

Global routing
--------------

The first floorplan kept the banks as they were (bank 0 MX, bank 1 R0, pin
edges facing a 60 um channel). Global routing ended with overflow::

    Total           715001        246130           34.42%             7 /  5 / 331
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow sat at the west mouth of the bank channel (x 250 to 300 um) and
over bank 1, where no vertical layer is free. Nets from the channel to the
logic just north of bank 1 (bank read data, a clock buffer of the tree at
x 498 um driving leaf buffers in the channel) were routed across the bank
because the detour west past the banks was full. The stretch west of the banks
is 250 um wide now, against 290 um in the third pass, and it carries every
south-edge pin.

Three attempts followed, each with the floorplan above.

1. Routability-driven global placement (``global_placement
   -routability_driven``). It inflated at most 0.38% of the cell area and
   raised the overflow to 790, so it was dropped.
2. Bank 1 turned to MX, so that its pins face north into the datapath and
   its read registers are fixed in the rows above it. Only bank 0 uses the
   channel. The overflow fell to 9, all at the channel mouth::

       Total           715001        231678           32.40%             2 /  1 /  9

3. The channel raised from 60 to 80 um, which gives its mouth a third more
   horizontal tracks. Global routing then converged in five extra
   iterations::

       Total           715828        232275           32.45%             0 /  0 /  0
       [INFO GRT-0018] Total wirelength: 2179483 um

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage (slow setup, fast hold)
     - Third pass, 720 x 1,580 um
     - First floorplan
     - Attempt 1
     - Attempt 2
     - Attempt 3, 678 x 1,680 um
   * - Detailed placement WNS / TNS (ns)
     - -0.009 / -0.01
     - -0.146 / -0.37
     - -0.139 / -0.40
     - -0.186 / -0.25
     - -0.177 / -0.32
   * - Clock tree WNS / TNS (ns)
     - -0.102 / -0.46
     - -0.214 / -0.59
     - -0.262 / -2.01
     - -0.189 / -1.18
     - -0.258 / -0.95
   * - Global route overflow
     - 0
     - 331
     - 790
     - 9
     - 0
   * - Global route wire length (um)
     - 2,169,936
     - 2,311,178
     - 2,373,739
     - 2,186,006
     - 2,179,483
   * - Global route before repair, WNS / TNS (ns)
     - -0.893 / -64.27
     - -
     - -
     - -
     - -0.978 / -43.23
   * - Global route after repair, WNS / TNS / hold (ns)
     - -0.035 / -0.04 / +0.048
     - -
     - -
     - -
     - -0.216 / -0.70 / +0.006
   * - Cell area at global route (um2)
     - 692,199
     - -
     - -
     - -
     - 699,400

At detailed placement the worst slack by class was (attempt 3 against the
third pass): register to register -0.02 against +0.13 ns (a product bit of
a DPU multiplier), input to register -0.03 against +0.01 ns, register to
output -0.12 against +0.04 ns, and input to output (lane feedthroughs) -0.18
against -0.01 ns. At global route the worst paths after repair are a lane
input to a DPU 2 operand register (-0.216 ns), ``active_context[97]`` to
``dpu_outputs`` (-0.143 ns) and a west hop's drive register to
``win_w_out[7]`` (-0.141 ns). At placement the worst lane feedthrough
(``win_e_in[7]`` to ``win_w_out[7]``) spends 0.69 ns in the hop
``sg13g2_o21ai_1``, which drives 53 fF at 0.82 ns of slew.

The new column is not as good as the third pass at global route: the
overflow is the same (none), but the worst slack is 0.18 ns lower and the
TNS is 0.66 ns higher.

Array
-----

The array floorplan and placement ran with the unchanged script on an
abstract of the attempt-3 column written from its global-route database, and
with the third pass's column Liberty at slow and fast, whose port timing
belongs to the 720 um column, so the array timing is an estimate::

    floorplan: own area 522874 um2, band 417.7 um at 50%, die 2813 x 2124 um, keep-out 354.0 um

.. list-table::
   :header-rows: 1

   * - Array at placement
     - Third pass
     - Turned context memory
   * - Die (um)
     - 2,980 x 1,998 (1.49:1)
     - 2,813 x 2,124 (1.32:1)
   * - Die area (um2)
     - 5,954,040
     - 5,974,727
   * - Keep-out (um)
     - 333
     - 354
   * - Band utilization
     - 49.6%
     - 50.1%
   * - Channels between columns (um)
     - 20
     - 19.7
   * - Detailed placement WNS / TNS / hold (ns)
     - +0.155 / 0 / -0.383
     - +0.528 / 0 / -0.383
   * - Cell area (um2)
     - 5,129,811
     - 5,136,010

The floorplan check passes every item on the placed array, the aspect among
them (``PASS aspect ratio: 2813 x 2124 um is 1.32:1``). The column outline is
1,139,443 um2 and the array 5,974,727 um2, within the 1,150,000 and 6,020,000
um2 of the locked outline goals.

Not checked
-----------

Neither level was taken past global routing (column) or placement (array),
so detailed routing of the turned memory's off-grid pins, DRC, LVS, extracted
timing, IR drop and ``signoff`` were not run. The array's clock trunk, which
is drawn from the column pin positions, and the array's port budgets against
a new column Liberty were not exercised.

Adoption
--------

The turned floorplan was judged again with the boundary conditions of the
column's pins (``boundary_conditions``), each from the third pass's netlist to
global routing. On the old floorplan the column reached +0.031 ns after
repair. On the turned one it first reached -0.497 ns, all of it on one path
where repair had strung 30 ``rebuffer`` cells, and -0.054 ns on two lane-input
paths once such chains were cut out. After the fixes of the floorplan review
(a VDD strap offset onto the memory's short ``VDD!`` shapes, the ``so_`` pins
below the columns' halo), the clean run at ``b4bf07d`` reached +0.048 ns at
global routing with no overflow, so the turned floorplan replaced the old one.
Its column then routed with no violation and passed DRC and LVS
(``column_signoff_4``), and the array's floorplan check passes on it.
