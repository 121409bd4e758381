name,figure,value
rxbf,bench_beam_cycles,16356
rxbf,bench_beam_samples,2048
rxbf,bench_lanes,4
rxbf,bench_workload_from_ns,328325
rxbf,bench_workload_to_ns,460985
rxbf,cell_area_um2,1.54343e+06
rxbf,core_area_um2,3.42055e+06
rxbf,die_area_um2,3.50058e+06
rxbf,excepted_endpoints,34916
rxbf,exceptions,20
rxbf,hold_slack_ns,0.03634
rxbf,max_delays_ns,27.35
rxbf,msps_per_lane,4.25728
rxbf,period_ns,7.35
rxbf,power_mw,86.7434
rxbf,setup_slack_ns,1.33001
rxbf,synth_cells,45018
rxbf,timed_endpoints,83940
rxbf,wire_length_um,4.30676e+06
rxbf160,bench_beam_cycles,16356
rxbf160,bench_beam_samples,2048
rxbf160,bench_lanes,4
rxbf160,bench_workload_from_ns,328325
rxbf160,bench_workload_to_ns,441131
rxbf160,cell_area_um2,1.54343e+06
rxbf160,core_area_um2,3.42055e+06
rxbf160,die_area_um2,3.50058e+06
rxbf160,excepted_endpoints,34916
rxbf160,exceptions,20
rxbf160,hold_slack_ns,0.03634
rxbf160,max_delays_ns,26.25
rxbf160,msps_per_lane,5.00856
rxbf160,period_ns,6.25
rxbf160,power_mw,101.732
rxbf160,setup_slack_ns,0.230012
rxbf160,synth_cells,45018
rxbf160,timed_endpoints,83940
rxbf160,wire_length_um,4.30676e+06
rxbf160_mask,bench_beam_cycles,16384
rxbf160_mask,bench_beam_samples,2048
rxbf160_mask,bench_lanes,4
rxbf160_mask,bench_workload_from_ns,328325
rxbf160_mask,bench_workload_to_ns,441131
rxbf160_mask,cell_area_um2,1.55012e+06
rxbf160_mask,core_area_um2,3.42055e+06
rxbf160_mask,die_area_um2,3.50058e+06
rxbf160_mask,excepted_endpoints,35130
rxbf160_mask,exceptions,20
rxbf160_mask,hold_slack_ns,0.029977
rxbf160_mask,max_delays_ns,26.25
rxbf160_mask,msps_per_lane,5
rxbf160_mask,period_ns,6.25
rxbf160_mask,power_mw,101.981
rxbf160_mask,setup_slack_ns,0.230013
rxbf160_mask,synth_cells,45147
rxbf160_mask,timed_endpoints,84363
rxbf160_mask,wire_length_um,4.35987e+06
rxbf8,bench_beam_cycles,16372
rxbf8,bench_beam_samples,4096
rxbf8,bench_lanes,8
rxbf8,bench_workload_from_ns,328325
rxbf8,bench_workload_to_ns,461014
rxbf8,cell_area_um2,1.78948e+06
rxbf8,core_area_um2,3.80804e+06
rxbf8,die_area_um2,3.89245e+06
rxbf8,excepted_endpoints,39208
rxbf8,exceptions,20
rxbf8,hold_slack_ns,0.05573
rxbf8,max_delays_ns,27.35
rxbf8,msps_per_lane,4.25312
rxbf8,period_ns,7.35
rxbf8,power_mw,116.453
rxbf8,setup_slack_ns,0.945287
rxbf8,synth_cells,57823
rxbf8,timed_endpoints,94272
rxbf8,wire_length_um,4.97031e+06
rxbf8_mask,bench_beam_cycles,16384
rxbf8_mask,bench_beam_samples,4096
rxbf8_mask,bench_lanes,8
rxbf8_mask,bench_workload_from_ns,328325
rxbf8_mask,bench_workload_to_ns,461014
rxbf8_mask,cell_area_um2,1.79742e+06
rxbf8_mask,core_area_um2,3.80804e+06
rxbf8_mask,die_area_um2,3.89245e+06
rxbf8_mask,excepted_endpoints,39438
rxbf8_mask,exceptions,20
rxbf8_mask,hold_slack_ns,0.025588
rxbf8_mask,max_delays_ns,27.35
rxbf8_mask,msps_per_lane,4.25
rxbf8_mask,period_ns,7.35
rxbf8_mask,power_mw,116.849
rxbf8_mask,setup_slack_ns,0.886107
rxbf8_mask,synth_cells,58140
rxbf8_mask,timed_endpoints,94727
rxbf8_mask,wire_length_um,5.03475e+06
rxbf_mask,bench_beam_cycles,16384
rxbf_mask,bench_beam_samples,2048
rxbf_mask,bench_lanes,4
rxbf_mask,bench_workload_from_ns,328325
rxbf_mask,bench_workload_to_ns,460985
rxbf_mask,cell_area_um2,1.55012e+06
rxbf_mask,core_area_um2,3.42055e+06
rxbf_mask,die_area_um2,3.50058e+06
rxbf_mask,excepted_endpoints,35130
rxbf_mask,exceptions,20
rxbf_mask,hold_slack_ns,0.029977
rxbf_mask,max_delays_ns,27.35
rxbf_mask,msps_per_lane,4.25
rxbf_mask,period_ns,7.35
rxbf_mask,power_mw,86.9577
rxbf_mask,setup_slack_ns,1.33001
rxbf_mask,synth_cells,45147
rxbf_mask,timed_endpoints,84363
rxbf_mask,wire_length_um,4.35987e+06
