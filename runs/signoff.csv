name,figure,value
madrid_sbf,bench_frame_cycles,2048
madrid_sbf,cell_area_um2,562331
madrid_sbf,core_area_um2,3.53289e+06
madrid_sbf,die_area_um2,3.63541e+06
madrid_sbf,excepted_endpoints,214
madrid_sbf,exceptions,10
madrid_sbf,hold_slack_ns,0.125957
madrid_sbf,max_delays_ns,12.5
madrid_sbf,period_ns,12.987
madrid_sbf,power_mw,86.0095
madrid_sbf,setup_slack_ns,0.590382
madrid_sbf,synth_cells,40760
madrid_sbf,timed_endpoints,43702
madrid_sbf,wire_length_um,2.18437e+06
