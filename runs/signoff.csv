name,figure,value
sae_engine,bench_accumulate_end_ns,3257.24
sae_engine,bench_accumulate_start_ns,2218.49
sae_engine,bench_batch_cycles,1376
sae_engine,cell_area_um2,7484.4
sae_engine,core_area_um2,100993
sae_engine,die_area_um2,102457
sae_engine,excepted_endpoints,9396
sae_engine,exceptions,56
sae_engine,hold_slack_ns,0.008237
sae_engine,max_delays_ns,31.25
sae_engine,period_ns,1.25
sae_engine,power_mw,134.715
sae_engine,setup_slack_ns,0.008585
sae_engine,synth_cells,39796
sae_engine,timed_endpoints,80588
sae_engine,wire_length_um,747143
sae_tile,bench_accumulate_end_ns,3257.24
sae_tile,bench_accumulate_start_ns,2218.49
sae_tile,bench_batch_cycles,1376
sae_tile,cell_area_um2,4302.09
sae_tile,core_area_um2,6577.1
sae_tile,die_area_um2,6959.91
sae_tile,excepted_endpoints,0
sae_tile,exceptions,4
sae_tile,hold_slack_ns,0.015
sae_tile,period_ns,1.25
sae_tile,power_mw,4.51753
sae_tile,setup_slack_ns,0.007533
sae_tile,synth_cells,25819
sae_tile,timed_endpoints,41512
sae_tile,wire_length_um,139658
