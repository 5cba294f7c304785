name,figure,value
matadi,bench_cycles_per_bin,1972
matadi,cell_area_um2,823638
matadi,core_area_um2,4.09891e+06
matadi,die_area_um2,4.18597e+06
matadi,excepted_endpoints,8
matadi,exceptions,3
matadi,hold_slack_ns,0.068338
matadi,max_delays_ns,17.39
matadi,period_ns,8.695
matadi,power_mw,137.823
matadi,setup_slack_ns,0.861772
matadi,synth_cells,31797
matadi,timed_endpoints,68745
matadi,wire_length_um,3.86786e+06
matadi_125,bench_cycles_per_bin,1972
matadi_125,cell_area_um2,823638
matadi_125,core_area_um2,4.09891e+06
matadi_125,die_area_um2,4.18597e+06
matadi_125,excepted_endpoints,8
matadi_125,exceptions,3
matadi_125,hold_slack_ns,0.068338
matadi_125,max_delays_ns,16
matadi_125,period_ns,8
matadi_125,power_mw,149.854
matadi_125,setup_slack_ns,0.166772
matadi_125,synth_cells,31797
matadi_125,timed_endpoints,68745
matadi_125,wire_length_um,3.86786e+06
matadi_125_eco,bench_cycles_per_bin,1972
matadi_125_eco,cell_area_um2,823638
matadi_125_eco,core_area_um2,4.09891e+06
matadi_125_eco,die_area_um2,4.18597e+06
matadi_125_eco,excepted_endpoints,8
matadi_125_eco,exceptions,3
matadi_125_eco,hold_slack_ns,0.068338
matadi_125_eco,max_delays_ns,16
matadi_125_eco,period_ns,8
matadi_125_eco,power_mw,149.691
matadi_125_eco,setup_slack_ns,0.166772
matadi_125_eco,synth_cells,31843
matadi_125_eco,timed_endpoints,68745
matadi_125_eco,wire_length_um,3.86918e+06
matadi_eco,bench_cycles_per_bin,1972
matadi_eco,cell_area_um2,823638
matadi_eco,core_area_um2,4.09891e+06
matadi_eco,die_area_um2,4.18597e+06
matadi_eco,excepted_endpoints,8
matadi_eco,exceptions,3
matadi_eco,hold_slack_ns,0.068338
matadi_eco,max_delays_ns,17.39
matadi_eco,period_ns,8.695
matadi_eco,power_mw,137.673
matadi_eco,setup_slack_ns,0.861772
matadi_eco,synth_cells,31843
matadi_eco,timed_endpoints,68745
matadi_eco,wire_length_um,3.86918e+06
