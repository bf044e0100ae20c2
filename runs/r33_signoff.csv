name,figure,value
efg,bench_conflict_free_extra_cycles,0
efg,bench_first_state_cycles,12
efg,bench_row_overhead_pct,0.28
efg,cell_area_um2,927249
efg,core_area_um2,4.498e+06
efg,die_area_um2,4.59392e+06
efg,excepted_endpoints,438
efg,exceptions,12
efg,hold_slack_ns,0.079198
efg,max_delays_ns,8
efg,period_ns,8.695
efg,power_mw,51.2021
efg,setup_slack_ns,0.071541
efg,synth_cells,83653
efg,timed_endpoints,23486
efg,wire_length_um,4.92587e+06
efg_eco,bench_conflict_free_extra_cycles,0
efg_eco,bench_first_state_cycles,12
efg_eco,bench_row_overhead_pct,0.28
efg_eco,cell_area_um2,927249
efg_eco,core_area_um2,4.498e+06
efg_eco,die_area_um2,4.59392e+06
efg_eco,excepted_endpoints,438
efg_eco,exceptions,12
efg_eco,hold_slack_ns,0.079198
efg_eco,max_delays_ns,8
efg_eco,period_ns,8.695
efg_eco,power_mw,51.2022
efg_eco,setup_slack_ns,0.071541
efg_eco,synth_cells,83435
efg_eco,timed_endpoints,23489
efg_eco,wire_length_um,4.92601e+06
