name,figure,value
drb,bench_boundary_hits_per_cycle,32
drb,bench_cycles,13392
drb,bench_ingest_hits_per_cycle,32
drb,bench_link_cycles_per_hit,2
drb,bench_mixed_hits_per_cycle,32
drb,bench_reg_access_cycles_max,6
drb,cell_area_um2,454003
drb,core_area_um2,1.74671e+07
drb,die_area_um2,1.75692e+07
drb,excepted_endpoints,520
drb,exceptions,25
drb,hold_slack_ns,0.098184
drb,max_delays_ns,8
drb,period_ns,8.333
drb,power_mw,113.756
drb,setup_slack_ns,-0.060582
drb,synth_cells,15238
drb,timed_endpoints,26570
drb,wire_length_um,3.2456e+06
drb_eco,bench_boundary_hits_per_cycle,32
drb_eco,bench_cycles,13392
drb_eco,bench_ingest_hits_per_cycle,32
drb_eco,bench_link_cycles_per_hit,2
drb_eco,bench_mixed_hits_per_cycle,32
drb_eco,bench_reg_access_cycles_max,6
drb_eco,cell_area_um2,463253
drb_eco,core_area_um2,1.74671e+07
drb_eco,die_area_um2,1.75692e+07
drb_eco,excepted_endpoints,520
drb_eco,exceptions,25
drb_eco,hold_slack_ns,0.110673
drb_eco,max_delays_ns,8
drb_eco,period_ns,8.333
drb_eco,power_mw,115.441
drb_eco,setup_slack_ns,0.028723
drb_eco,synth_cells,15238
drb_eco,timed_endpoints,26570
drb_eco,wire_length_um,3.25558e+06
ingest,bench_boundary_hits_per_cycle,32
ingest,bench_cycles,13392
ingest,bench_ingest_hits_per_cycle,32
ingest,bench_link_cycles_per_hit,2
ingest,bench_mixed_hits_per_cycle,32
ingest,bench_reg_access_cycles_max,6
ingest,cell_area_um2,1.36954e+06
ingest,core_area_um2,3.62937e+06
ingest,die_area_um2,3.67543e+06
ingest,excepted_endpoints,256
ingest,exceptions,4
ingest,hold_slack_ns,0.097291
ingest,multicycles,3
ingest,period_ns,8.333
ingest,power_mw,26.1597
ingest,setup_slack_ns,0.075763
ingest,synth_cells,72952
ingest,timed_endpoints,38776
ingest,wire_length_um,6.6373e+06
ingest_eco,bench_boundary_hits_per_cycle,32
ingest_eco,bench_cycles,13392
ingest_eco,bench_ingest_hits_per_cycle,32
ingest_eco,bench_link_cycles_per_hit,2
ingest_eco,bench_mixed_hits_per_cycle,32
ingest_eco,bench_reg_access_cycles_max,6
ingest_eco,cell_area_um2,1.4343e+06
ingest_eco,core_area_um2,3.62937e+06
ingest_eco,die_area_um2,3.67543e+06
ingest_eco,excepted_endpoints,256
ingest_eco,exceptions,4
ingest_eco,hold_slack_ns,0.098439
ingest_eco,multicycles,3
ingest_eco,period_ns,8.333
ingest_eco,power_mw,26.5369
ingest_eco,setup_slack_ns,0.083097
ingest_eco,synth_cells,72952
ingest_eco,timed_endpoints,38776
ingest_eco,wire_length_um,6.7048e+06
