name,figure,value
hulun_iboc,bench_cycles_per_output,134.199
hulun_iboc,cell_area_um2,917067
hulun_iboc,core_area_um2,5.66188e+06
hulun_iboc,die_area_um2,5.74055e+06
hulun_iboc,excepted_endpoints,5596
hulun_iboc,exceptions,10
hulun_iboc,hold_slack_ns,0.069998
hulun_iboc,max_delays_ns,10
hulun_iboc,period_ns,10
hulun_iboc,power_mw,195.833
hulun_iboc,setup_slack_ns,0.384356
hulun_iboc,synth_cells,71487
hulun_iboc,timed_endpoints,54753
hulun_iboc,wire_length_um,4.31943e+06
hulun_iboc-eco,bench_cycles_per_output,134.199
hulun_iboc-eco,cell_area_um2,917042
hulun_iboc-eco,core_area_um2,5.66188e+06
hulun_iboc-eco,die_area_um2,5.74055e+06
hulun_iboc-eco,excepted_endpoints,656
hulun_iboc-eco,exceptions,11
hulun_iboc-eco,hold_slack_ns,0.069415
hulun_iboc-eco,max_delays_ns,10
hulun_iboc-eco,period_ns,10
hulun_iboc-eco,power_mw,195.785
hulun_iboc-eco,setup_slack_ns,0.364438
hulun_iboc-eco,synth_cells,70627
hulun_iboc-eco,timed_endpoints,52623
hulun_iboc-eco,wire_length_um,4.30957e+06
hulun_iboc-rehearsal,bench_cycles_per_output,134.199
hulun_iboc-rehearsal,cell_area_um2,917042
hulun_iboc-rehearsal,core_area_um2,5.66188e+06
hulun_iboc-rehearsal,die_area_um2,5.74055e+06
hulun_iboc-rehearsal,excepted_endpoints,656
hulun_iboc-rehearsal,exceptions,11
hulun_iboc-rehearsal,hold_slack_ns,0.069415
hulun_iboc-rehearsal,max_delays_ns,10
hulun_iboc-rehearsal,period_ns,10
hulun_iboc-rehearsal,power_mw,195.794
hulun_iboc-rehearsal,setup_slack_ns,0.364438
hulun_iboc-rehearsal,synth_cells,70627
hulun_iboc-rehearsal,timed_endpoints,52628
hulun_iboc-rehearsal,wire_length_um,4.30929e+06
hulun_iboc_l3,bench_cycles_per_output,134.199
hulun_iboc_l3,cell_area_um2,558832
hulun_iboc_l3,core_area_um2,2.9554e+06
hulun_iboc_l3,die_area_um2,3.01236e+06
hulun_iboc_l3,excepted_endpoints,4706
hulun_iboc_l3,exceptions,10
hulun_iboc_l3,hold_slack_ns,0.057693
hulun_iboc_l3,max_delays_ns,10
hulun_iboc_l3,period_ns,10
hulun_iboc_l3,power_mw,107.952
hulun_iboc_l3,setup_slack_ns,0.704634
hulun_iboc_l3,synth_cells,41942
hulun_iboc_l3,timed_endpoints,35206
hulun_iboc_l3,wire_length_um,2.61605e+06
