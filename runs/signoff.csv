name,figure,value
rpe_region_table,bench_interleaved_beats_per_cycle,1
rpe_region_table,bench_interleaved_beats_per_cycle_steady,1
rpe_region_table,bench_miss_cycles,10
rpe_region_table,bench_one_message_gap_packet_cycles,66
rpe_region_table,bench_packet_cycles,65
rpe_region_table,cell_area_um2,625.249
rpe_region_table,core_area_um2,17287.8
rpe_region_table,die_area_um2,18122.2
rpe_region_table,excepted_endpoints,0
rpe_region_table,exceptions,2
rpe_region_table,hold_slack_ns,0.004202
rpe_region_table,period_ns,0.909
rpe_region_table,power_mw,49.4738
rpe_region_table,setup_slack_ns,0.008024
rpe_region_table,synth_cells,3184
rpe_region_table,timed_endpoints,3568
rpe_region_table,wire_length_um,116998
rpe_slice,bench_miss_cycles,10
rpe_slice,bench_packet_cycles,65
rpe_slice,cell_area_um2,13447.2
rpe_slice,core_area_um2,32853.8
rpe_slice,die_area_um2,33995.4
rpe_slice,excepted_endpoints,0
rpe_slice,exceptions,2
rpe_slice,hold_slack_ns,-0.263689
rpe_slice,period_ns,0.909
rpe_slice,power_mw,119.817
rpe_slice,setup_slack_ns,-0.655201
rpe_slice,synth_cells,68442
rpe_slice,timed_endpoints,76494
rpe_slice,wire_length_um,1.22161e+06
rpe_top,bench_miss_cycles,10
rpe_top,bench_packet_cycles,65
rpe_top,cell_area_um2,7996.43
rpe_top,core_area_um2,189762
rpe_top,die_area_um2,191688
rpe_top,excepted_endpoints,4
rpe_top,exceptions,6
rpe_top,hold_slack_ns,-2.44124
rpe_top,max_delays_ns,0.909
rpe_top,period_ns,0.909
rpe_top,power_mw,575.875
rpe_top,setup_slack_ns,-11.205
rpe_top,synth_cells,33806
rpe_top,timed_endpoints,49418
rpe_top,wire_length_um,2.01953e+06
