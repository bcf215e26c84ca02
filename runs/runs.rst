Runs
====

Each row is a run that decided something. WNS, TNS and hold are at the slow
(setup) and fast (hold) corners, in ns. Area is the standard-cell area in
um2. A dash means the figure does not apply at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - First synthesis
     - column
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 271,283
     - first_synthesis
   * - First synthesis
     - array
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 143,021
     - first_synthesis
   * - Trial placement
     - column
     - detailed placement
     - -0.015
     - -0.03
     - -0.237
     - -
     - -
     - 333,856
     - column_placement
   * - Trial placement, plan's band
     - array
     - detailed placement
     - +0.521
     - 0
     - -0.209
     - -
     - -
     - -
     - array_placement
   * - Mutants, ten runs
     - both
     - testbench
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants
   * - Mutants, column-port test
     - both
     - testbench
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants
   * - First pass to GDS
     - column
     - final
     - -0.010
     - -0.02
     - +0.005
     - 0
     - 0
     - 387,583
     - layout_first_pass
   * - First pass to GDS
     - array
     - final
     - -0.589
     - -4.01
     - +0.009
     - 0
     - 0
     - 227,381
     - layout_first_pass
   * - First full signoff
     - column
     - signoff
     - -0.451
     - -
     - +0.004
     - 0
     - 0
     - 382,840
     - column_signoff_1
   * - Own checks, final layout
     - both
     - final
     - -0.589
     - -4.01
     - -0.012
     - 0
     - -
     - -
     - own_checks_final
   * - Second pass to GDS
     - column
     - final, after the ECO stage
     - -0.038
     - -0.04
     - +0.040
     - 0
     - 0
     - 387,846
     - second_pass
   * - Second full signoff
     - column
     - signoff (OPEN)
     - -0.030
     - -
     - +0.071
     - 0
     - 0
     - 387,846
     - column_signoff_2
   * - First full signoff
     - array
     - signoff
     - +0.229
     - -
     - +0.070
     - 0
     - 0
     - 229,046
     - array_signoff_1
   * - Second pass to GDS
     - array
     - final, after two ECO rounds
     - +0.146
     - 0
     - +0.036
     - 0
     - 0
     - 229,102
     - second_pass
   * - Second full signoff
     - array
     - signoff
     - +0.324
     - -
     - +0.065
     - 0
     - 0
     - 229,102
     - array_signoff_2
   * - Own checks, second pass
     - both
     - final
     - +0.146
     - 0
     - +0.017
     - 0
     - -
     - -
     - own_checks_second
   * - Third pass to GDS
     - column
     - final, after two ECO rounds
     - +0.008
     - 0
     - +0.045
     - 0
     - 0
     - 383,248
     - third_pass
   * - Third full signoff
     - column
     - signoff (PASS)
     - +0.015
     - -
     - +0.073
     - 0
     - 0
     - 383,248
     - column_signoff_3
   * - Third pass to GDS
     - array
     - final, after two ECO rounds
     - +0.182
     - 0
     - +0.085
     - 0
     - 0
     - 231,365
     - third_pass
   * - Third full signoff
     - array
     - signoff (PASS)
     - +0.361
     - -
     - +0.109
     - 0
     - 0
     - 231,365
     - array_signoff_3
   * - Own checks, third pass
     - both
     - final
     - +0.096
     - 0
     - +0.045
     - 0
     - -
     - -
     - own_checks_third
   * - Context memory turned, attempt 3
     - column
     - global route, after repair
     - -0.216
     - -0.70
     - +0.006
     - 0
     - -
     - 389,310
     - floorplan_aspect
   * - Context memory turned, on the column's abstract
     - array
     - placement
     - +0.528
     - 0
     - -0.383
     - -
     - -
     - 198,312
     - floorplan_aspect
   * - Boundary trial 3, hop and its gates beside the output buffer
     - column
     - global route, after repair
     - +0.031
     - 0
     - +0.050
     - 0
     - -
     - -
     - boundary_conditions
   * - Clean run of make signoff at b4bf07d
     - column
     - signoff (FAIL: slack, electrical)
     - -0.576
     - -
     - +0.054
     - 0
     - 0
     - -
     - clean_run_1
   * - Fourth pass to GDS
     - column
     - final, after the last ECO round
     - +0.002
     - 0
     - +0.030
     - 0
     - 0
     - 395,336
     - fourth_pass
   * - Fourth full signoff
     - column
     - signoff (PASS)
     - +0.019
     - -
     - +0.054
     - 0
     - 0
     - 395,336
     - column_signoff_4
   * - Fourth pass to GDS
     - array
     - final, after the last round
     - +0.194
     - 0
     - +0.054
     - 0
     - 0
     - 242,466
     - fourth_pass
   * - Fourth full signoff
     - array
     - signoff (FAIL: equiv, rtl)
     - +0.317
     - -
     - +0.067
     - 0
     - 0
     - 242,466
     - array_signoff_4
   * - Own checks, fourth pass
     - both
     - final
     - +0.185
     - 0
     - +0.030
     - 0
     - -
     - -
     - own_checks_fourth
   * - Array trial at 26556c3, outside make
     - array
     - final, then signoff --only equiv, rtl, slack, electrical, clocks (PASS)
     - +0.297
     - -
     - +0.106
     - 0
     - 0
     - -
     - clean_run_2
   * - Release run, make signoff at 26556c3
     - column
     - signoff (PASS)
     - +0.019
     - -
     - +0.054
     - 0
     - 0
     - 395,336
     - clean_run_2
   * - Release run, make signoff at 26556c3
     - array
     - signoff (PASS)
     - +0.297
     - -
     - +0.106
     - 0
     - 0
     - 248,696
     - clean_run_2
   * - Release run, own checks
     - both
     - final
     - +0.153
     - 0
     - +0.030
     - 0
     - -
     - -
     - clean_run_2
   * - Release run, signoff --release
     - both
     - signoff (PASS, column 30 checks, array 31)
     - -
     - -
     - -
     - -
     - 0
     - -
     - clean_run_2
   * - Release run's layout, make clock-slew
     - both
     - final (FAIL: 7 clock pins over 0.3 ns at slow)
     - -
     - -
     - -
     - -
     - -
     - -
     - clean_run_2
   * - Release run's layout, make antenna-strict
     - array GDS
     - final (FAIL: 36 gates over the ratio of 220)
     - -
     - -
     - -
     - -
     - -
     - -
     - clean_run_2
   * - Build of d978c45 (arm, last-round diodes), make signoff
     - column
     - signoff (FAIL: electrical, 20 SRAM input slews)
     - +0.055
     - -
     - +0.040
     - 0
     - 0
     - -
     - clean_run_3
   * - Build of d978c45, make antenna-strict and make clock-slew
     - both
     - final (antenna PASS, 2 markers at 204.8; clock slew FAIL, 292 pins in the columns)
     - -
     - -
     - -
     - -
     - -
     - -
     - clean_run_3
   * - Build of b9efe33 (arm, diodes at the clock step)
     - column
     - second ECO round (stopped: ODB-0368 on a kept port buffer)
     - -0.613
     - -1.05
     - +0.021
     - 0
     - -
     - -
     - clean_run_3
   * - Build of 3d2a825 (input buffer after the tree, diodes at the clock step)
     - column
     - global route leaf balance (stopped: GRT-0232)
     - -0.896
     - -30.37
     - -0.077
     - 0
     - -
     - -
     - clean_run_3
   * - Release run 1.1 (5574fec, column of release 1.0)
     - column
     - signoff (PASS, 29 checks)
     - +0.019
     - -
     - +0.054
     - 0
     - 0
     - -
     - clean_run_3
   * - Release run 1.1
     - array
     - signoff (PASS, 30 checks)
     - +0.717
     - -
     - +0.061
     - 0
     - 0
     - -
     - clean_run_3
   * - Release run 1.1, own checks
     - both
     - final (clock-slew FAIL: 4 column pins at 0.301 to 0.314 ns; every other check PASS)
     - +0.501
     - 0
     - +0.030
     - -
     - -
     - -
     - clean_run_3
   * - Release run 1.1, make antenna-strict
     - array GDS
     - final (FAIL: 40 gates over the ratio of 220, worst 273.7)
     - -
     - -
     - -
     - -
     - -
     - -
     - clean_run_3
   * - Trial, column wide clock input rule (on 1.0's placement)
     - column
     - global route
     - -0.073
     - -0.09
     - -0.001
     - 0
     - -
     - 700,979
     - clean_run_4
   * - Trial, the same with the diodes at the clock step
     - column
     - global route (stopped in repair_timing)
     - -
     - -
     - -
     - 0
     - -
     - -
     - clean_run_4
   * - Trial build of 993dae4 (diodes at global route)
     - column
     - signoff (FAIL: slack, electrical)
     - -0.392
     - -
     - +0.064
     - 0
     - 0
     - -
     - clean_run_4
   * - Release run 1.2 (aa0f285, clean clone, empty build folder)
     - column
     - signoff (PASS, 29 checks)
     - +0.006
     - -
     - +0.064
     - 0
     - 0
     - -
     - clean_run_4
   * - Release run 1.2
     - array
     - signoff (PASS, 30 checks)
     - +0.527
     - -
     - +0.082
     - 0
     - 0
     - -
     - clean_run_4
   * - Release run 1.2, own checks
     - both
     - final (clock-tree FAIL: column skew 0.252 ns at slow; every other check PASS)
     - +0.308
     - 0
     - +0.010
     - -
     - -
     - -
     - clean_run_4
   * - Release run 1.2, make antenna-strict
     - array GDS
     - final (FAIL: 4 gates over the ratio of 220, worst 273.9)
     - -
     - -
     - -
     - -
     - -
     - -
     - clean_run_4
   * - Builds of bd29685 and 2279fb4 (clock driver in the constraint set)
     - column
     - global route (stopped: SIGSEGV in the second repair_timing)
     - -
     - -
     - -
     - 0
     - -
     - -
     - clean_run_5
   * - Builds of 3547c5d (second repair without rebuffering)
     - column
     - global route (stopped: GRT-0116 after the hold repair)
     - -
     - -
     - -
     - -
     - -
     - -
     - clean_run_5
   * - Build of b3099d0 (full route after overflow, diodes beside gates)
     - column
     - global route (stopped: GRT-0232 in the router's antenna repair)
     - -
     - -
     - -
     - -
     - -
     - -
     - clean_run_5
   * - Build of 0387a03 (diodes on the wire's line)
     - column
     - final (stopped at sign-off; in-context skew 0.274 ns, probe)
     - +0.001
     - 0
     - +0.045
     - 0
     - -
     - 704,232
     - clean_run_5
   * - Release run 1.3 (3944864, clean clone, empty build folder)
     - column
     - signoff (PASS, 29 checks)
     - +0.041
     - -
     - +0.069
     - 0
     - 0
     - -
     - clean_run_5
   * - Release run 1.3
     - array
     - signoff (PASS, 30 checks)
     - +0.696
     - -
     - +0.063
     - 0
     - 0
     - -
     - clean_run_5
   * - Release run 1.3, own checks
     - both
     - final (every check PASS; column skew in context 0.206 ns at slow)
     - +0.456
     - 0
     - +0.042
     - -
     - -
     - -
     - clean_run_5
   * - Release run 1.3, make antenna-strict
     - array GDS
     - final (PASS: no marker above the ratio of 220)
     - -
     - -
     - -
     - -
     - -
     - -
     - clean_run_5
   * - Release run 1.4 (6795f66, clean clone, empty build folder)
     - column
     - signoff (PASS, 29 checks)
     - +0.044
     - -
     - +0.061
     - 0
     - 0
     - 402,652
     - clean_run_6
   * - Release run 1.4
     - array
     - signoff (PASS, 30 checks)
     - +0.609
     - -
     - +0.097
     - 0
     - 0
     - 247,733
     - clean_run_6
   * - Release run 1.4, own checks
     - both
     - final (every check PASS; column skew in context 0.187 ns at slow)
     - +0.240
     - 0
     - +0.041
     - -
     - -
     - -
     - clean_run_6
   * - Release run 1.4, make antenna-strict
     - array GDS
     - final (PASS: 2 gates at 200.2, within 220)
     - -
     - -
     - -
     - -
     - -
     - -
     - clean_run_6
   * - Trial build of 73b07ac (placement of 6f84801)
     - column
     - signoff (FAIL: grid, ir, electrical; register spread 0.307 ns)
     - +0.038
     - -
     - +0.062
     - 0
     - 0
     - 402,124
     - clean_run_7
   * - Run 7, build of 93fd8d7 (clean clone, empty build folder)
     - column
     - signoff (FAIL: clocks, electrical)
     - +0.040
     - -
     - +0.062
     - 0
     - 0
     - -
     - clean_run_7
   * - Run 7, last ECO (6f6a9c6)
     - column
     - signoff (PASS, 29 checks); array not rebuilt
     - +0.040
     - -
     - +0.062
     - 0
     - 0
     - 403,318
     - clean_run_7
   * - Release run 1.5 (464ef06, clean clone, empty build folder)
     - column
     - signoff (PASS, 29 checks)
     - +0.040
     - -
     - +0.062
     - 0
     - 0
     - 403,318
     - clean_run_8
   * - Release run 1.5
     - array
     - signoff (PASS, 30 checks)
     - +0.672
     - -
     - +0.068
     - 0
     - 0
     - 252,592
     - clean_run_8
   * - Release run 1.5, own checks
     - both
     - final (every check PASS; column skew in context 0.215 ns at slow)
     - +0.313
     - 0
     - +0.034
     - -
     - -
     - -
     - clean_run_8
   * - Release run 1.5, make antenna-strict
     - array GDS
     - final (PASS: 4 gates at 200.1 to 204.9, within 220)
     - -
     - -
     - -
     - -
     - -
     - -
     - clean_run_8
