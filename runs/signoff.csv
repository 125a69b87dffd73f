name,figure,value
corvus_rpe,bench_cycles,30841
corvus_rpe,bench_egress_rate,1
corvus_rpe,bench_flush_latency,12
corvus_rpe,bench_fold_rate,3.864
corvus_rpe,bench_narrow_fold_rate,3.487
corvus_rpe,cell_area_um2,1.25357e+06
corvus_rpe,core_area_um2,9.21727e+06
corvus_rpe,die_area_um2,9.35202e+06
corvus_rpe,excepted_endpoints,11670
corvus_rpe,exceptions,6
corvus_rpe,hold_slack_ns,0.051839
corvus_rpe,max_delays_ns,69.127
corvus_rpe,period_ns,9.709
corvus_rpe,power_mw,245.282
corvus_rpe,setup_slack_ns,0.074868
corvus_rpe,synth_cells,42949
corvus_rpe,timed_endpoints,55145
corvus_rpe,wire_length_um,6.26701e+06
corvus_rpe_eco,bench_cycles,30841
corvus_rpe_eco,bench_egress_rate,1
corvus_rpe_eco,bench_flush_latency,12
corvus_rpe_eco,bench_fold_rate,3.864
corvus_rpe_eco,bench_narrow_fold_rate,3.487
corvus_rpe_eco,cell_area_um2,1.25911e+06
corvus_rpe_eco,cells_changed,449
corvus_rpe_eco,cells_changed_pct,0.745637
corvus_rpe_eco,core_area_um2,9.21727e+06
corvus_rpe_eco,die_area_um2,9.35202e+06
corvus_rpe_eco,excepted_endpoints,11670
corvus_rpe_eco,exceptions,6
corvus_rpe_eco,hold_slack_ns,0.099975
corvus_rpe_eco,max_delays_ns,68.038
corvus_rpe_eco,period_ns,9.346
corvus_rpe_eco,power_mw,254.998
corvus_rpe_eco,setup_slack_ns,0.110112
corvus_rpe_eco,synth_cells,42949
corvus_rpe_eco,timed_endpoints,55145
corvus_rpe_eco,wire_length_um,6.27172e+06
