name,figure,value
dataout_engine,bench_cycles,85503
dataout_engine,bench_grant_headers_per_kcycle,496
dataout_engine,bench_grant_payload_beats_per_kcycle,992
dataout_engine,bench_grant_worst_headers_per_kcycle,485
dataout_engine,bench_grant_worst_payload_beats_per_kcycle,970
dataout_engine,bench_headers_per_kcycle,500
dataout_engine,bench_payload_beats_per_kcycle,1000
dataout_engine,bench_power_end_ns,20797
dataout_engine,bench_power_start_ns,16353
dataout_engine,bench_steady_end_ns,33137
dataout_engine,bench_steady_start_ns,4013
dataout_engine,cell_area_um2,11001.3
dataout_engine,core_area_um2,53507.6
dataout_engine,die_area_um2,55582.6
dataout_engine,die_aspect,1.60145
dataout_engine,excepted_endpoints,0
dataout_engine,exceptions,1
dataout_engine,hold_slack_ns,0.005765
dataout_engine,period_ns,1.111
dataout_engine,power_mw,121.861
dataout_engine,setup_slack_ns,0.006956
dataout_engine,synth_cells,52500
dataout_engine,timed_endpoints,102747
dataout_engine,wire_length_um,1.04305e+06
