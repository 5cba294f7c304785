name,figure,value
matadi,bench_cycles_per_bin,1972
matadi,cell_area_um2,812149
matadi,core_area_um2,4.09891e+06
matadi,die_area_um2,4.18597e+06
matadi,excepted_endpoints,0
matadi,exceptions,1
matadi,hold_slack_ns,0.076085
matadi,period_ns,8.695
matadi,power_mw,132.903
matadi,setup_slack_ns,0.855128
matadi,synth_cells,29605
matadi,timed_endpoints,68933
matadi,wire_length_um,3.71729e+06
matadi_125,bench_cycles_per_bin,1972
matadi_125,cell_area_um2,812149
matadi_125,core_area_um2,4.09891e+06
matadi_125,die_area_um2,4.18597e+06
matadi_125,excepted_endpoints,0
matadi_125,exceptions,1
matadi_125,hold_slack_ns,0.076085
matadi_125,period_ns,8
matadi_125,power_mw,144.506
matadi_125,setup_slack_ns,0.160129
matadi_125,synth_cells,29605
matadi_125,timed_endpoints,68933
matadi_125,wire_length_um,3.71729e+06
