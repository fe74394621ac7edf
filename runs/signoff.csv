name,figure,value
lisr_bank,bench_components_per_cycle,16
lisr_bank,bench_latency_cycles,16
lisr_bank,cell_area_um2,5419.81
lisr_bank,core_area_um2,11455
lisr_bank,die_area_um2,12182.8
lisr_bank,excepted_endpoints,0
lisr_bank,exceptions,2
lisr_bank,hold_slack_ns,0.003892
lisr_bank,period_ns,1.176
lisr_bank,power_mw,16.4313
lisr_bank,setup_slack_ns,0.009814
lisr_bank,synth_cells,36182
lisr_bank,timed_endpoints,22706
lisr_bank,wire_length_um,242635
