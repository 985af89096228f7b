name,figure,value
monoceros_gc,bench_geom_cycles_max,1643
monoceros_gc,bench_line_cycles_max,2056
monoceros_gc,cell_area_um2,1.18482e+06
monoceros_gc,core_area_um2,7.83171e+06
monoceros_gc,die_area_um2,8.0656e+06
monoceros_gc,excepted_endpoints,44664
monoceros_gc,exceptions,13
monoceros_gc,hold_slack_ns,0.070108
monoceros_gc,max_delays_ns,30
monoceros_gc,period_ns,10
monoceros_gc,power_mw,46.3461
monoceros_gc,setup_slack_ns,0.980934
monoceros_gc,synth_cells,49504
monoceros_gc,timed_endpoints,79970
monoceros_gc,wire_length_um,4.57912e+06
