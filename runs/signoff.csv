name,figure,value
monoceros_gc,bench_geom_cycles_max,1643
monoceros_gc,bench_line_cycles_max,2056
monoceros_gc,cell_area_um2,1.23789e+06
monoceros_gc,core_area_um2,7.83171e+06
monoceros_gc,die_area_um2,8.0656e+06
monoceros_gc,excepted_endpoints,46138
monoceros_gc,exceptions,13
monoceros_gc,hold_slack_ns,0.090321
monoceros_gc,max_delays_ns,30
monoceros_gc,period_ns,10
monoceros_gc,power_mw,47.1414
monoceros_gc,setup_slack_ns,1.18799
monoceros_gc,synth_cells,50186
monoceros_gc,timed_endpoints,84018
monoceros_gc,wire_length_um,4.89394e+06
monoceros_gc_eco,bench_geom_cycles_max,1643
monoceros_gc_eco,bench_line_cycles_max,2056
monoceros_gc_eco,cell_area_um2,1.23789e+06
monoceros_gc_eco,core_area_um2,7.83171e+06
monoceros_gc_eco,die_area_um2,8.0656e+06
monoceros_gc_eco,excepted_endpoints,46150
monoceros_gc_eco,exceptions,13
monoceros_gc_eco,hold_slack_ns,0.09032
monoceros_gc_eco,max_delays_ns,30
monoceros_gc_eco,period_ns,10
monoceros_gc_eco,power_mw,47.1454
monoceros_gc_eco,setup_slack_ns,1.18808
monoceros_gc_eco,synth_cells,49859
monoceros_gc_eco,timed_endpoints,84027
monoceros_gc_eco,wire_length_um,4.90427e+06
