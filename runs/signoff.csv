name,figure,value
array,bench_cycles,3447
array,bench_dpu_count,4
array,bench_macs_per_cycle,16
array,bench_samples_in_per_cycle,1
array,bench_samples_out_per_cycle,1
array,cell_area_um2,252592
array,core_area_um2,5.88889e+06
array,die_area_um2,5.98288e+06
array,excepted_endpoints,344
array,exceptions,16
array,hold_slack_ns,0.067684
array,macs_per_cycle_margin,0
array,max_delays_ns,8.7
array,period_ns,8.7
array,power_mw,132.54
array,setup_slack_ns,0.672314
array,synth_cells,7426
array,timed_endpoints,10628
array,wire_length_um,1.39336e+06
column,bench_cycles,3447
column,bench_dpu_count,4
column,bench_macs_per_cycle,16
column,bench_samples_in_per_cycle,1
column,bench_samples_out_per_cycle,1
column,cell_area_um2,403318
column,core_area_um2,1.11874e+06
column,die_area_um2,1.14106e+06
column,excepted_endpoints,128
column,exceptions,6
column,hold_slack_ns,0.0619
column,max_delays_ns,15.6733
column,period_ns,8.7
column,power_mw,25.835
column,setup_slack_ns,0.04034
column,synth_cells,20883
column,timed_endpoints,11662
column,wire_length_um,1.77919e+06
