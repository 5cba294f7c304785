name,figure,value
matadi,bench_cycles_per_bin,1972
matadi,cell_area_um2,814227
matadi,core_area_um2,4.09891e+06
matadi,die_area_um2,4.18597e+06
matadi,excepted_endpoints,84
matadi,exceptions,3
matadi,hold_slack_ns,0.096127
matadi,max_delays_ns,57.39
matadi,period_ns,8.695
matadi,power_mw,166.329
matadi,setup_slack_ns,0.577296
matadi,synth_cells,31720
matadi,timed_endpoints,51388
matadi,wire_length_um,3.59689e+06
