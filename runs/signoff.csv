name,figure,value
minivet,bench_cycles,43836
minivet,bench_record_latency_last_row_max,138
minivet,bench_record_latency_max,51
minivet,bench_workload_overflows,0
minivet,bench_workload_pixels,32768
minivet,cell_area_um2,1.00356e+06
minivet,core_area_um2,7.17061e+06
minivet,die_area_um2,1.16281e+07
minivet,excepted_endpoints,888
minivet,exceptions,14
minivet,hold_slack_ns,0.055504
minivet,max_delays_ns,10
minivet,period_ns,10
minivet,power_mw,69.747
minivet,setup_slack_ns,0.011627
minivet,synth_cells,44749
minivet,timed_endpoints,41421
minivet,wire_length_um,3.45558e+06
