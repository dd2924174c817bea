name,figure,value
palpa_rrg,bench_event_cycles,133
palpa_rrg,cell_area_um2,943590
palpa_rrg,core_area_um2,4.95254e+06
palpa_rrg,die_area_um2,5.08999e+06
palpa_rrg,excepted_endpoints,16647
palpa_rrg,exceptions,18
palpa_rrg,hold_slack_ns,0.050757
palpa_rrg,max_delays_ns,102.5
palpa_rrg,period_ns,12.5
palpa_rrg,power_mw,156.343
palpa_rrg,setup_slack_ns,0.009553
palpa_rrg,synth_cells,65496
palpa_rrg,timed_endpoints,72667
palpa_rrg,wire_length_um,5.76801e+06
