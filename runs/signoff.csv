name,figure,value
corvus_rpe,bench_cycles,30841
corvus_rpe,bench_egress_rate,1
corvus_rpe,bench_flush_latency,12
corvus_rpe,bench_fold_rate,3.864
corvus_rpe,bench_narrow_fold_rate,3.487
corvus_rpe,cell_area_um2,1.25988e+06
corvus_rpe,core_area_um2,9.21727e+06
corvus_rpe,die_area_um2,9.35202e+06
corvus_rpe,excepted_endpoints,11714
corvus_rpe,exceptions,6
corvus_rpe,hold_slack_ns,0.051711
corvus_rpe,max_delays_ns,69.127
corvus_rpe,period_ns,9.709
corvus_rpe,power_mw,245.589
corvus_rpe,setup_slack_ns,0.196009
corvus_rpe,synth_cells,42949
corvus_rpe,timed_endpoints,55167
corvus_rpe,wire_length_um,6.28701e+06
corvus_rpe_eco,bench_cycles,30841
corvus_rpe_eco,bench_egress_rate,1
corvus_rpe_eco,bench_flush_latency,12
corvus_rpe_eco,bench_fold_rate,3.864
corvus_rpe_eco,bench_narrow_fold_rate,3.487
corvus_rpe_eco,cell_area_um2,1.2644e+06
corvus_rpe_eco,cells_changed,425
corvus_rpe_eco,cells_changed_pct,0.694444
corvus_rpe_eco,core_area_um2,9.21727e+06
corvus_rpe_eco,die_area_um2,9.35202e+06
corvus_rpe_eco,excepted_endpoints,11714
corvus_rpe_eco,exceptions,6
corvus_rpe_eco,hold_slack_ns,0.095946
corvus_rpe_eco,max_delays_ns,68.038
corvus_rpe_eco,period_ns,9.346
corvus_rpe_eco,power_mw,255.326
corvus_rpe_eco,setup_slack_ns,0.20222
corvus_rpe_eco,synth_cells,42949
corvus_rpe_eco,timed_endpoints,55167
corvus_rpe_eco,wire_length_um,6.29044e+06
