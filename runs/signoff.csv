name,figure,value
mir_slice,bench_mirror_cycles_per_trigger,40
mir_slice,bench_trigger_latency_cycles,8
mir_slice,cell_area_um2,4138.1
mir_slice,core_area_um2,8695.51
mir_slice,die_area_um2,9111.92
mir_slice,excepted_endpoints,0
mir_slice,exceptions,4
mir_slice,hold_slack_ns,0.006643
mir_slice,period_ns,1.176
mir_slice,power_mw,20.9327
mir_slice,setup_slack_ns,0.022666
mir_slice,slice_aspect,1.50694
mir_slice,synth_cells,27717
mir_slice,timed_endpoints,22406
mir_slice,wire_length_um,221788
mir_slice_eco1,bench_mirror_cycles_per_trigger,40
mir_slice_eco1,bench_trigger_latency_cycles,8
mir_slice_eco1,cell_area_um2,4141.99
mir_slice_eco1,core_area_um2,8695.51
mir_slice_eco1,die_area_um2,9111.92
mir_slice_eco1,eco_changed_cells,217
mir_slice_eco1,excepted_endpoints,0
mir_slice_eco1,exceptions,4
mir_slice_eco1,hold_slack_ns,0.006933
mir_slice_eco1,period_ns,1.176
mir_slice_eco1,power_mw,20.9368
mir_slice_eco1,setup_slack_ns,0.021781
mir_slice_eco1,slice_aspect,1.50694
mir_slice_eco1,synth_cells,28133
mir_slice_eco1,timed_endpoints,22406
mir_slice_eco1,wire_length_um,223015
mir_top,bench_mirror_cycles_per_trigger,40
mir_top,bench_trigger_latency_cycles,8
mir_top,cell_area_um2,2636.78
mir_top,core_area_um2,51858.1
mir_top,die_area_um2,51971.9
mir_top,excepted_endpoints,628
mir_top,exceptions,18
mir_top,hold_slack_ns,0.002933
mir_top,max_delays_ns,16.176
mir_top,period_ns,1.176
mir_top,power_mw,96.2416
mir_top,setup_slack_ns,0.077
mir_top,synth_cells,12970
mir_top,timed_endpoints,18094
mir_top,wire_length_um,241541
mir_top_eco1,bench_mirror_cycles_per_trigger,40
mir_top_eco1,bench_trigger_latency_cycles,8
mir_top_eco1,cell_area_um2,2596.73
mir_top_eco1,core_area_um2,51858.1
mir_top_eco1,die_area_um2,51971.9
mir_top_eco1,excepted_endpoints,628
mir_top_eco1,exceptions,18
mir_top_eco1,hold_slack_ns,0.008981
mir_top_eco1,max_delays_ns,16.176
mir_top_eco1,period_ns,1.176
mir_top_eco1,power_mw,94.8699
mir_top_eco1,setup_slack_ns,0.091772
mir_top_eco1,synth_cells,12950
mir_top_eco1,timed_endpoints,18098
mir_top_eco1,wire_length_um,242697
mir_top_eco2,bench_mirror_cycles_per_trigger,40
mir_top_eco2,bench_trigger_latency_cycles,8
mir_top_eco2,cell_area_um2,2607.53
mir_top_eco2,core_area_um2,51858.1
mir_top_eco2,die_area_um2,51971.9
mir_top_eco2,excepted_endpoints,576
mir_top_eco2,exceptions,18
mir_top_eco2,hold_slack_ns,0.011729
mir_top_eco2,max_delays_ns,16.176
mir_top_eco2,period_ns,1.176
mir_top_eco2,power_mw,94.8819
mir_top_eco2,setup_slack_ns,0.040505
mir_top_eco2,synth_cells,12992
mir_top_eco2,timed_endpoints,18098
mir_top_eco2,wire_length_um,242477
