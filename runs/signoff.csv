name,figure,value
rxbf,bench_beam_cycles,16356
rxbf,bench_beam_samples,2048
rxbf,bench_lanes,4
rxbf,bench_workload_from_ns,328325
rxbf,bench_workload_to_ns,460985
rxbf,cell_area_um2,1.48449e+06
rxbf,core_area_um2,3.42055e+06
rxbf,die_area_um2,3.50058e+06
rxbf,excepted_endpoints,33104
rxbf,exceptions,19
rxbf,hold_slack_ns,0.026425
rxbf,max_delays_ns,27.35
rxbf,msps_per_lane,4.25728
rxbf,period_ns,7.35
rxbf,power_mw,50.683
rxbf,setup_slack_ns,0.865804
rxbf,synth_cells,45590
rxbf,timed_endpoints,82193
rxbf,wire_length_um,4.1196e+06
