name,figure,value
madrid_sbf,bench_frame_cycles,2048
madrid_sbf,cell_area_um2,593847
madrid_sbf,core_area_um2,3.63872e+06
madrid_sbf,die_area_um2,3.68453e+06
madrid_sbf,excepted_endpoints,212
madrid_sbf,exceptions,10
madrid_sbf,hold_slack_ns,0.134968
madrid_sbf,max_delays_ns,12.5
madrid_sbf,period_ns,12.987
madrid_sbf,power_mw,74.4532
madrid_sbf,setup_slack_ns,0.831782
madrid_sbf,synth_cells,41069
madrid_sbf,timed_endpoints,44078
madrid_sbf,wire_length_um,2.31917e+06
madrid_sbf_eco,bench_frame_cycles,2048
madrid_sbf_eco,cell_area_um2,593923
madrid_sbf_eco,core_area_um2,3.63872e+06
madrid_sbf_eco,die_area_um2,3.68453e+06
madrid_sbf_eco,excepted_endpoints,212
madrid_sbf_eco,exceptions,10
madrid_sbf_eco,hold_slack_ns,0.134963
madrid_sbf_eco,max_delays_ns,12.5
madrid_sbf_eco,period_ns,12.5
madrid_sbf_eco,power_mw,75.8039
madrid_sbf_eco,setup_slack_ns,0.385105
madrid_sbf_eco,synth_cells,41069
madrid_sbf_eco,timed_endpoints,44078
madrid_sbf_eco,touched_instances,23
madrid_sbf_eco,wire_length_um,2.3193e+06
