name,figure,value
rxbf,bench_beam_cycles,16356
rxbf,bench_beam_samples,2048
rxbf,bench_lanes,4
rxbf,bench_workload_from_ns,328325
rxbf,bench_workload_to_ns,460985
rxbf,cell_area_um2,1.55253e+06
rxbf,core_area_um2,3.42055e+06
rxbf,die_area_um2,3.50058e+06
rxbf,excepted_endpoints,34756
rxbf,exceptions,20
rxbf,hold_slack_ns,0.050378
rxbf,max_delays_ns,27.35
rxbf,msps_per_lane,4.25728
rxbf,period_ns,7.35
rxbf,power_mw,86.4787
rxbf,setup_slack_ns,0.930261
rxbf,synth_cells,44513
rxbf,timed_endpoints,83492
rxbf,wire_length_um,4.34691e+06
rxbf8,bench_beam_cycles,16372
rxbf8,bench_beam_samples,4096
rxbf8,bench_lanes,8
rxbf8,bench_workload_from_ns,328325
rxbf8,bench_workload_to_ns,461014
rxbf8,cell_area_um2,1.79236e+06
rxbf8,core_area_um2,3.80804e+06
rxbf8,die_area_um2,3.89245e+06
rxbf8,excepted_endpoints,38888
rxbf8,exceptions,20
rxbf8,hold_slack_ns,0.056577
rxbf8,max_delays_ns,27.35
rxbf8,msps_per_lane,4.25312
rxbf8,period_ns,7.35
rxbf8,power_mw,114.764
rxbf8,setup_slack_ns,0.927983
rxbf8,synth_cells,57412
rxbf8,timed_endpoints,93376
rxbf8,wire_length_um,4.90459e+06
