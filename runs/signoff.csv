name,figure,value
matadi,bench_cycles_per_bin,1972
matadi,cell_area_um2,808351
matadi,core_area_um2,4.09891e+06
matadi,die_area_um2,4.18597e+06
matadi,excepted_endpoints,8
matadi,exceptions,3
matadi,hold_slack_ns,0.073599
matadi,max_delays_ns,17.39
matadi,period_ns,8.695
matadi,power_mw,133.382
matadi,setup_slack_ns,0.926743
matadi,synth_cells,29607
matadi,timed_endpoints,68901
matadi,wire_length_um,3.86006e+06
matadi_125,bench_cycles_per_bin,1972
matadi_125,cell_area_um2,808351
matadi_125,core_area_um2,4.09891e+06
matadi_125,die_area_um2,4.18597e+06
matadi_125,excepted_endpoints,8
matadi_125,exceptions,3
matadi_125,hold_slack_ns,0.073599
matadi_125,max_delays_ns,16
matadi_125,period_ns,8
matadi_125,power_mw,145.027
matadi_125,setup_slack_ns,0.231744
matadi_125,synth_cells,29607
matadi_125,timed_endpoints,68901
matadi_125,wire_length_um,3.86006e+06
