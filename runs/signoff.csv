name,figure,value
minivet,bench_cycles,43836
minivet,bench_record_latency_last_row_max,66
minivet,bench_record_latency_max,53
minivet,bench_workload_overflows,0
minivet,bench_workload_pixels,32768
minivet,cell_area_um2,1.18075e+06
minivet,core_area_um2,7.17061e+06
minivet,die_area_um2,1.16281e+07
minivet,die_aspect,0
minivet,excepted_endpoints,886
minivet,exceptions,14
minivet,hold_slack_ns,0.101607
minivet,max_delays_ns,10
minivet,period_ns,10
minivet,power_mw,77.7756
minivet,setup_slack_ns,0.176398
minivet,synth_cells,51337
minivet,timed_endpoints,47373
minivet,wire_length_um,4.50763e+06
