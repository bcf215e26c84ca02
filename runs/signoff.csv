name,figure,value
array,bench_cycles,3447
array,bench_dpu_count,4
array,bench_macs_per_cycle,16
array,bench_samples_in_per_cycle,1
array,bench_samples_out_per_cycle,1
array,cell_area_um2,252301
array,core_area_um2,5.88083e+06
array,die_area_um2,5.97473e+06
array,excepted_endpoints,344
array,exceptions,16
array,hold_slack_ns,0.062941
array,macs_per_cycle_margin,0
array,max_delays_ns,8.7
array,period_ns,8.7
array,power_mw,129.022
array,setup_slack_ns,0.695504
array,synth_cells,7426
array,timed_endpoints,10628
array,wire_length_um,1.38141e+06
column,bench_cycles,3447
column,bench_dpu_count,4
column,bench_macs_per_cycle,16
column,bench_samples_in_per_cycle,1
column,bench_samples_out_per_cycle,1
column,cell_area_um2,394182
column,core_area_um2,1.11714e+06
column,die_area_um2,1.13944e+06
column,excepted_endpoints,128
column,exceptions,6
column,hold_slack_ns,0.069154
column,max_delays_ns,15.8162
column,period_ns,8.7
column,power_mw,24.9135
column,setup_slack_ns,0.040976
column,synth_cells,20754
column,timed_endpoints,11470
column,wire_length_um,1.76275e+06
