name,figure,value
hulun_iboc,bench_cycles_per_output,134.199
hulun_iboc,cell_area_um2,916022
hulun_iboc,core_area_um2,5.66188e+06
hulun_iboc,die_area_um2,5.74055e+06
hulun_iboc,excepted_endpoints,656
hulun_iboc,exceptions,11
hulun_iboc,hold_slack_ns,0.0755
hulun_iboc,max_delays_ns,10
hulun_iboc,period_ns,10
hulun_iboc,power_mw,222.197
hulun_iboc,setup_slack_ns,0.261157
hulun_iboc,synth_cells,74645
hulun_iboc,timed_endpoints,51763
hulun_iboc,wire_length_um,4.21649e+06
