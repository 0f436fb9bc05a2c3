name,figure,value
psc_engine,bench_cycles,68555
psc_engine,bench_entries_per_cycle,1.778
psc_engine,bench_entry_percent,6.36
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
