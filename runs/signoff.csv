name,figure,value
lxc,bench_lines_per_cycle,0.953
lxc,bench_turnaround_cycles,10
lxc,cell_area_um2,3519.13
lxc,core_area_um2,185181
lxc,die_area_um2,187083
lxc,excepted_endpoints,422
lxc,exceptions,10
lxc,hold_slack_ns,0.005009
lxc,max_delays_ns,1
lxc,period_ns,1
lxc,power_mw,512.527
lxc,setup_slack_ns,0.013357
lxc,synth_cells,12131
lxc,timed_endpoints,23488
lxc,wire_length_um,275681
lxc_slice,bench_lines_per_cycle,0.953
lxc_slice,bench_turnaround_cycles,10
lxc_slice,cell_area_um2,7212.9
lxc_slice,core_area_um2,16917.5
lxc_slice,die_area_um2,17490.4
lxc_slice,excepted_endpoints,16
lxc_slice,exceptions,4
lxc_slice,hold_slack_ns,0.003654
lxc_slice,period_ns,1
lxc_slice,power_mw,124.004
lxc_slice,setup_slack_ns,0.015019
lxc_slice,synth_cells,36235
lxc_slice,timed_endpoints,28104
lxc_slice,wire_length_um,409258
