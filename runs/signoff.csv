name,figure,value
tde,bench_cycles_per_symbol,16
tde,cell_area_um2,2.3949e+06
tde,core_area_um2,5.57059e+06
tde,die_area_um2,5.82159e+06
tde,excepted_endpoints,4914
tde,exceptions,14
tde,hold_slack_ns,0.109471
tde,max_delays_ns,32.692
tde,period_ns,7.692
tde,power_mw,169.023
tde,setup_slack_ns,0.248799
tde,synth_cells,109195
tde,timed_endpoints,92086
tde,wire_length_um,7.20764e+06
tde_140,bench_cycles_per_symbol,16
tde_140,cell_area_um2,2.39686e+06
tde_140,core_area_um2,4.75322e+06
tde_140,die_area_um2,4.9853e+06
tde_140,excepted_endpoints,4914
tde_140,exceptions,14
tde_140,hold_slack_ns,0.084279
tde_140,max_delays_ns,32.143
tde_140,period_ns,7.143
tde_140,power_mw,178.197
tde_140,setup_slack_ns,0.089823
tde_140,synth_cells,109661
tde_140,timed_endpoints,92086
tde_140,wire_length_um,7.07204e+06
tde_140_lp,bench_cycles_per_symbol,16
tde_140_lp,cell_area_um2,2.97282e+06
tde_140_lp,core_area_um2,4.75322e+06
tde_140_lp,die_area_um2,4.9853e+06
tde_140_lp,excepted_endpoints,6194
tde_140_lp,exceptions,14
tde_140_lp,hold_slack_ns,0.09247
tde_140_lp,max_delays_ns,32.143
tde_140_lp,period_ns,7.143
tde_140_lp,power_mw,155.867
tde_140_lp,setup_slack_ns,0.263833
tde_140_lp,synth_cells,146776
tde_140_lp,timed_endpoints,106744
tde_140_lp,wire_length_um,8.29661e+06
tde_compact,bench_cycles_per_symbol,16
tde_compact,cell_area_um2,2.8477e+06
tde_compact,core_area_um2,4.75322e+06
tde_compact,die_area_um2,4.9853e+06
tde_compact,excepted_endpoints,6058
tde_compact,exceptions,14
tde_compact,hold_slack_ns,0.078499
tde_compact,max_delays_ns,32.692
tde_compact,period_ns,7.692
tde_compact,power_mw,179.166
tde_compact,setup_slack_ns,0.219225
tde_compact,synth_cells,139050
tde_compact,timed_endpoints,105864
tde_compact,wire_length_um,7.77577e+06
tde_eco1,bench_cycles_per_symbol,16
tde_eco1,cell_area_um2,2.3949e+06
tde_eco1,core_area_um2,5.57059e+06
tde_eco1,die_area_um2,5.82159e+06
tde_eco1,excepted_endpoints,4914
tde_eco1,exceptions,14
tde_eco1,hold_slack_ns,0.109471
tde_eco1,max_delays_ns,32.692
tde_eco1,period_ns,7.692
tde_eco1,power_mw,169.023
tde_eco1,setup_slack_ns,0.248799
tde_eco1,synth_cells,109196
tde_eco1,timed_endpoints,92086
tde_eco1,wire_length_um,7.20898e+06
tde_sky130,bench_cycles_per_symbol,16
tde_sky130,synth_cells,110637
