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
palpa_rrg_eco,bench_event_cycles,133
palpa_rrg_eco,cell_area_um2,948063
palpa_rrg_eco,core_area_um2,4.95254e+06
palpa_rrg_eco,die_area_um2,5.08999e+06
palpa_rrg_eco,eco_changed_cells_pct,2.04525
palpa_rrg_eco,excepted_endpoints,16647
palpa_rrg_eco,exceptions,18
palpa_rrg_eco,hold_slack_ns,0.058471
palpa_rrg_eco,max_delays_ns,102.5
palpa_rrg_eco,period_ns,12.5
palpa_rrg_eco,power_mw,157.475
palpa_rrg_eco,setup_slack_ns,0.047359
palpa_rrg_eco,synth_cells,65496
palpa_rrg_eco,timed_endpoints,72667
palpa_rrg_eco,wire_length_um,5.7835e+06
