name,figure,value
lisr_bank,bench_components_per_cycle,16
lisr_bank,bench_latency_cycles,16
lisr_bank,cell_area_um2,5509.01
lisr_bank,core_area_um2,11455
lisr_bank,die_area_um2,12182.8
lisr_bank,excepted_endpoints,0
lisr_bank,exceptions,2
lisr_bank,hold_slack_ns,0.00159
lisr_bank,period_ns,1.176
lisr_bank,power_mw,16.3814
lisr_bank,setup_slack_ns,0.016962
lisr_bank,synth_cells,36182
lisr_bank,timed_endpoints,22706
lisr_bank,wire_length_um,249974
lisr_top,bench_components_per_cycle,16
lisr_top,bench_latency_cycles,16
lisr_top,cell_area_um2,11366.7
lisr_top,core_area_um2,145787
lisr_top,die_area_um2,146306
lisr_top,excepted_endpoints,292
lisr_top,exceptions,14
lisr_top,hold_slack_ns,0.008059
lisr_top,max_delays_ns,1.176
lisr_top,period_ns,1.176
lisr_top,power_mw,152.433
lisr_top,setup_slack_ns,-0.030477
lisr_top,synth_cells,75231
lisr_top,timed_endpoints,41592
lisr_top,wire_length_um,1.16045e+06
