name,figure,value
psc,bench_cycles,68555
psc,bench_decay128_pixel,0
psc,bench_density_entries_per_cycle,0.783
psc,bench_density_samples_per_cycle,0.542
psc,bench_entries_per_cycle,1.778
psc,bench_entry_percent,6.36
psc,bench_merge_entries_per_cycle,1.778
psc,bench_samples_per_cycle,2
psc,cell_area_um2,488920
psc,core_area_um2,9.54205e+06
psc,die_area_um2,9.68e+06
psc,excepted_endpoints,198
psc,exceptions,11
psc,hold_slack_ns,0.099752
psc,max_delays_ns,17.5
psc,period_ns,12.5
psc,power_mw,108.614
psc,setup_slack_ns,0.963411
psc,synth_cells,27125
psc,timed_endpoints,29811
psc,wire_length_um,4.21143e+06
psc_engine,bench_cycles,68555
psc_engine,bench_decay128_pixel,0
psc_engine,bench_density_entries_per_cycle,0.783
psc_engine,bench_density_samples_per_cycle,0.542
psc_engine,bench_entries_per_cycle,1.778
psc_engine,bench_entry_percent,6.36
psc_engine,bench_merge_entries_per_cycle,1.778
psc_engine,bench_samples_per_cycle,2
psc_engine,cell_area_um2,73690.7
psc_engine,core_area_um2,107536
psc_engine,die_area_um2,111620
psc_engine,excepted_endpoints,0
psc_engine,exceptions,4
psc_engine,hold_slack_ns,0.091885
psc_engine,period_ns,12.5
psc_engine,power_mw,2.33719
psc_engine,setup_slack_ns,0.237573
psc_engine,synth_cells,4245
psc_engine,timed_endpoints,7814
psc_engine,wire_length_um,214277
