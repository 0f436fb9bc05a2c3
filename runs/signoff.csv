name,figure,value
psc,bench_cycles,79003
psc,bench_decay128_pixel,0
psc,bench_density_samples_per_cycle,0.542
psc,bench_entry_percent,19.65
psc,bench_samples_per_cycle,1.861
psc,cell_area_um2,599340
psc,core_area_um2,9.54205e+06
psc,die_area_um2,9.68e+06
psc,excepted_endpoints,198
psc,exceptions,11
psc,hold_slack_ns,0.088929
psc,max_delays_ns,17.5
psc,period_ns,12.5
psc,power_mw,115.036
psc,setup_slack_ns,0.285047
psc,synth_cells,35101
psc,timed_endpoints,36538
psc,wire_length_um,4.39747e+06
psc_90mhz,bench_cycles,78995
psc_90mhz,bench_decay128_pixel,200
psc_90mhz,bench_density_samples_per_cycle,0.542
psc_90mhz,bench_entry_percent,19.65
psc_90mhz,bench_samples_per_cycle,1.861
psc_90mhz,cell_area_um2,595814
psc_90mhz,core_area_um2,9.54205e+06
psc_90mhz,die_area_um2,9.68e+06
psc_90mhz,excepted_endpoints,198
psc_90mhz,exceptions,11
psc_90mhz,hold_slack_ns,0.089957
psc_90mhz,max_delays_ns,16.111
psc_90mhz,period_ns,11.111
psc_90mhz,power_mw,125.998
psc_90mhz,setup_slack_ns,0.194089
psc_90mhz,synth_cells,35592
psc_90mhz,timed_endpoints,36813
psc_90mhz,wire_length_um,4.43805e+06
psc_eco,bench_cycles,79003
psc_eco,bench_decay128_pixel,200
psc_eco,bench_density_samples_per_cycle,0.542
psc_eco,bench_entry_percent,19.65
psc_eco,bench_samples_per_cycle,1.861
psc_eco,cell_area_um2,599340
psc_eco,core_area_um2,9.54205e+06
psc_eco,die_area_um2,9.68e+06
psc_eco,excepted_endpoints,198
psc_eco,exceptions,11
psc_eco,hold_slack_ns,0.088929
psc_eco,max_delays_ns,17.5
psc_eco,period_ns,12.5
psc_eco,power_mw,116.051
psc_eco,setup_slack_ns,0.285047
psc_eco,synth_cells,35101
psc_eco,timed_endpoints,36602
psc_eco,wire_length_um,4.39747e+06
psc_engine,bench_cycles,79003
psc_engine,bench_decay128_pixel,0
psc_engine,bench_density_samples_per_cycle,0.542
psc_engine,bench_entry_percent,19.65
psc_engine,bench_samples_per_cycle,1.861
psc_engine,cell_area_um2,74779.2
psc_engine,core_area_um2,107536
psc_engine,die_area_um2,111620
psc_engine,excepted_endpoints,0
psc_engine,exceptions,4
psc_engine,hold_slack_ns,0.089923
psc_engine,period_ns,12.5
psc_engine,power_mw,2.93203
psc_engine,setup_slack_ns,0.151929
psc_engine,synth_cells,4245
psc_engine,timed_endpoints,7850
psc_engine,wire_length_um,216392
psc_engine_90mhz,bench_cycles,78995
psc_engine_90mhz,bench_decay128_pixel,200
psc_engine_90mhz,bench_density_samples_per_cycle,0.542
psc_engine_90mhz,bench_entry_percent,19.65
psc_engine_90mhz,bench_samples_per_cycle,1.861
psc_engine_90mhz,cell_area_um2,76597.2
psc_engine_90mhz,core_area_um2,111982
psc_engine_90mhz,die_area_um2,115970
psc_engine_90mhz,excepted_endpoints,0
psc_engine_90mhz,exceptions,4
psc_engine_90mhz,hold_slack_ns,0.108824
psc_engine_90mhz,period_ns,11.111
psc_engine_90mhz,power_mw,3.4889
psc_engine_90mhz,setup_slack_ns,0.731067
psc_engine_90mhz,synth_cells,4502
psc_engine_90mhz,timed_endpoints,8018
psc_engine_90mhz,wire_length_um,228670
psc_engine_eco,bench_cycles,79003
psc_engine_eco,bench_decay128_pixel,200
psc_engine_eco,bench_density_samples_per_cycle,0.542
psc_engine_eco,bench_entry_percent,19.65
psc_engine_eco,bench_samples_per_cycle,1.861
psc_engine_eco,cell_area_um2,78771.8
psc_engine_eco,core_area_um2,107536
psc_engine_eco,die_area_um2,111620
psc_engine_eco,excepted_endpoints,0
psc_engine_eco,exceptions,4
psc_engine_eco,hold_slack_ns,0.052286
psc_engine_eco,period_ns,12.5
psc_engine_eco,power_mw,3.18566
psc_engine_eco,setup_slack_ns,0.162123
psc_engine_eco,synth_cells,4488
psc_engine_eco,timed_endpoints,8018
psc_engine_eco,wire_length_um,247363
psc_metal_eco,bench_cycles,79003
psc_metal_eco,bench_decay128_pixel,200
psc_metal_eco,bench_density_samples_per_cycle,0.542
psc_metal_eco,bench_entry_percent,19.65
psc_metal_eco,bench_samples_per_cycle,1.861
psc_metal_eco,cell_area_um2,595681
psc_metal_eco,core_area_um2,9.54205e+06
psc_metal_eco,die_area_um2,9.68e+06
psc_metal_eco,excepted_endpoints,198
psc_metal_eco,exceptions,11
psc_metal_eco,hold_slack_ns,0.100409
psc_metal_eco,max_delays_ns,17.5
psc_metal_eco,period_ns,12.5
psc_metal_eco,power_mw,114.422
psc_metal_eco,setup_slack_ns,0.076998
psc_metal_eco,synth_cells,35400
psc_metal_eco,timed_endpoints,36628
psc_metal_eco,wire_length_um,4.32426e+06
