name,figure,value
iqpc_slice,bench_cycles,3958
iqpc_slice,bench_latency_cycles,333
iqpc_slice,bench_samples_per_cycle,1.5
iqpc_slice,bench_steady_end_ns,3121
iqpc_slice,bench_steady_start_ns,369
iqpc_slice,cell_area_um2,18838.6
iqpc_slice,core_area_um2,37520.6
iqpc_slice,die_area_um2,39227.3
iqpc_slice,excepted_endpoints,750
iqpc_slice,exceptions,36
iqpc_slice,hold_slack_ns,0.008602
iqpc_slice,max_delays_ns,12.25
iqpc_slice,period_ns,1
iqpc_slice,power_mw,140.704
iqpc_slice,setup_slack_ns,0.007732
iqpc_slice,synth_cells,109818
iqpc_slice,timed_endpoints,105298
iqpc_slice,wire_length_um,695792
iqpc_slice_dac_clips,bench_cycles,3958
iqpc_slice_dac_clips,bench_latency_cycles,333
iqpc_slice_dac_clips,bench_samples_per_cycle,1.5
iqpc_slice_dac_clips,bench_steady_end_ns,3121
iqpc_slice_dac_clips,bench_steady_start_ns,369
iqpc_slice_dac_clips,cell_area_um2,19136.4
iqpc_slice_dac_clips,core_area_um2,37520.6
iqpc_slice_dac_clips,die_area_um2,39227.3
iqpc_slice_dac_clips,excepted_endpoints,750
iqpc_slice_dac_clips,exceptions,36
iqpc_slice_dac_clips,hold_slack_ns,0.008005
iqpc_slice_dac_clips,max_delays_ns,12.25
iqpc_slice_dac_clips,period_ns,1
iqpc_slice_dac_clips,power_mw,154.238
iqpc_slice_dac_clips,setup_slack_ns,0.004758
iqpc_slice_dac_clips,synth_cells,112741
iqpc_slice_dac_clips,timed_endpoints,107644
iqpc_slice_dac_clips,wire_length_um,672418
