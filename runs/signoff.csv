name,figure,value
minivet,bench_cycles,43836
minivet,bench_record_latency_last_row_max,66
minivet,bench_record_latency_max,53
minivet,bench_workload_overflows,0
minivet,bench_workload_pixels,32768
minivet,cell_area_um2,1.20851e+06
minivet,core_area_um2,7.17061e+06
minivet,die_area_um2,1.16281e+07
minivet,die_aspect,0
minivet,excepted_endpoints,732
minivet,exceptions,13
minivet,hold_slack_ns,0.086169
minivet,max_delays_ns,10
minivet,period_ns,10
minivet,power_mw,69.8416
minivet,setup_slack_ns,0.135969
minivet,synth_cells,52485
minivet,timed_endpoints,57282
minivet,wire_length_um,4.99459e+06
minivet_eco1,bench_cycles,43836
minivet_eco1,bench_record_latency_last_row_max,66
minivet_eco1,bench_record_latency_max,53
minivet_eco1,bench_workload_overflows,0
minivet_eco1,bench_workload_pixels,32768
minivet_eco1,cell_area_um2,1.14572e+06
minivet_eco1,core_area_um2,7.17061e+06
minivet_eco1,die_area_um2,1.16281e+07
minivet_eco1,die_aspect,0
minivet_eco1,excepted_endpoints,696
minivet_eco1,exceptions,13
minivet_eco1,hold_slack_ns,0.099794
minivet_eco1,max_delays_ns,10
minivet_eco1,period_ns,10
minivet_eco1,power_mw,66.8646
minivet_eco1,setup_slack_ns,0.184492
minivet_eco1,synth_cells,48037
minivet_eco1,timed_endpoints,57029
minivet_eco1,wire_length_um,4.34349e+06
