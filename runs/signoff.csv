name,figure,value
upper_bank,bench_cycles,5038
upper_bank,bench_steady_end_ns,48841
upper_bank,bench_steady_start_ns,10001
upper_bank,cell_area_um2,31456.3
upper_bank,core_area_um2,1.26522e+06
upper_bank,die_area_um2,1.26522e+06
upper_bank,excepted_endpoints,0
upper_bank,exceptions,2
upper_bank,hold_slack_ns,0.106278
upper_bank,period_ns,9.71
upper_bank,power_mw,93.3228
upper_bank,setup_slack_ns,1.37669
upper_bank,synth_cells,305
upper_bank,timed_endpoints,2878
upper_bank,wire_length_um,335364
