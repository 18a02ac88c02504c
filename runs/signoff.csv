name,figure,value
hulun_iboc,bench_cycles_per_output,134.199
hulun_iboc,cell_area_um2,901192
hulun_iboc,core_area_um2,5.66188e+06
hulun_iboc,die_area_um2,5.74055e+06
hulun_iboc,excepted_endpoints,656
hulun_iboc,exceptions,11
hulun_iboc,hold_slack_ns,0.076007
hulun_iboc,max_delays_ns,10
hulun_iboc,period_ns,10
hulun_iboc,power_mw,194.843
hulun_iboc,setup_slack_ns,0.230303
hulun_iboc,synth_cells,70627
hulun_iboc,timed_endpoints,52465
hulun_iboc,wire_length_um,4.27076e+06
