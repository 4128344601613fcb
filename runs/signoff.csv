name,figure,value
lxc_slice,bench_lines_per_cycle,0.953
lxc_slice,bench_turnaround_cycles,10
lxc_slice,cell_area_um2,7270.4
lxc_slice,core_area_um2,16917.5
lxc_slice,die_area_um2,17490.4
lxc_slice,excepted_endpoints,16
lxc_slice,exceptions,4
lxc_slice,hold_slack_ns,0.001298
lxc_slice,period_ns,1
lxc_slice,power_mw,123.972
lxc_slice,setup_slack_ns,0.004394
lxc_slice,synth_cells,36235
lxc_slice,timed_endpoints,28104
lxc_slice,wire_length_um,414272
