name,figure,value
drb,bench_cycles,9738
drb,bench_ingest_hits_per_cycle,32
drb,bench_link_cycles_per_hit,2
drb,bench_mixed_hits_per_cycle,8.26
drb,bench_reg_access_cycles_max,7
drb,cell_area_um2,396198
drb,core_area_um2,1.14687e+07
drb,die_area_um2,1.15539e+07
drb,excepted_endpoints,516
drb,exceptions,25
drb,hold_slack_ns,0.099891
drb,max_delays_ns,8
drb,period_ns,8.333
drb,power_mw,77.5216
drb,setup_slack_ns,0.796244
drb,synth_cells,14863
drb,timed_endpoints,26532
drb,wire_length_um,2.46134e+06
ingest,bench_cycles,9738
ingest,bench_ingest_hits_per_cycle,32
ingest,bench_link_cycles_per_hit,2
ingest,bench_mixed_hits_per_cycle,8.26
ingest,bench_reg_access_cycles_max,7
ingest,cell_area_um2,683521
ingest,core_area_um2,2.27844e+06
ingest,die_area_um2,2.31496e+06
ingest,excepted_endpoints,256
ingest,exceptions,4
ingest,hold_slack_ns,0.103401
ingest,multicycles,3
ingest,period_ns,8.333
ingest,power_mw,17.4204
ingest,setup_slack_ns,0.083764
ingest,synth_cells,27417
ingest,timed_endpoints,23202
ingest,wire_length_um,3.62573e+06
