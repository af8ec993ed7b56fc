name,figure,value
madrid_sbf,bench_frame_cycles,2048
madrid_sbf,cell_area_um2,593982
madrid_sbf,core_area_um2,3.64375e+06
madrid_sbf,die_area_um2,3.6896e+06
madrid_sbf,excepted_endpoints,212
madrid_sbf,exceptions,10
madrid_sbf,hold_slack_ns,0.127934
madrid_sbf,max_delays_ns,12.5
madrid_sbf,period_ns,12.987
madrid_sbf,power_mw,74.0363
madrid_sbf,setup_slack_ns,0.582335
madrid_sbf,synth_cells,41069
madrid_sbf,timed_endpoints,43820
madrid_sbf,wire_length_um,2.28626e+06
madrid_sbf_eco,bench_frame_cycles,2048
madrid_sbf_eco,cell_area_um2,593995
madrid_sbf_eco,core_area_um2,3.64375e+06
madrid_sbf_eco,die_area_um2,3.6896e+06
madrid_sbf_eco,excepted_endpoints,212
madrid_sbf_eco,exceptions,10
madrid_sbf_eco,hold_slack_ns,0.127906
madrid_sbf_eco,max_delays_ns,12.5
madrid_sbf_eco,period_ns,12.5
madrid_sbf_eco,power_mw,75.3706
madrid_sbf_eco,setup_slack_ns,0.257947
madrid_sbf_eco,synth_cells,41069
madrid_sbf_eco,timed_endpoints,43820
madrid_sbf_eco,touched_instances,2
madrid_sbf_eco,wire_length_um,2.28633e+06
madrid_sbf_g100,bench_frame_cycles,2048
madrid_sbf_g100,cell_area_um2,610081
madrid_sbf_g100,core_area_um2,3.64375e+06
madrid_sbf_g100,die_area_um2,3.6896e+06
madrid_sbf_g100,excepted_endpoints,242
madrid_sbf_g100,exceptions,10
madrid_sbf_g100,hold_slack_ns,0.120209
madrid_sbf_g100,max_delays_ns,10
madrid_sbf_g100,period_ns,10
madrid_sbf_g100,power_mw,94.7647
madrid_sbf_g100,setup_slack_ns,0.452762
madrid_sbf_g100,synth_cells,42315
madrid_sbf_g100,timed_endpoints,44086
madrid_sbf_g100,wire_length_um,2.3878e+06
madrid_sbf_metal,bench_frame_cycles,2048
madrid_sbf_metal,cell_area_um2,593995
madrid_sbf_metal,core_area_um2,3.64375e+06
madrid_sbf_metal,die_area_um2,3.6896e+06
madrid_sbf_metal,excepted_endpoints,214
madrid_sbf_metal,exceptions,10
madrid_sbf_metal,hold_slack_ns,0.128197
madrid_sbf_metal,max_delays_ns,12.5
madrid_sbf_metal,period_ns,12.5
madrid_sbf_metal,power_mw,75.3466
madrid_sbf_metal,setup_slack_ns,0.258077
madrid_sbf_metal,synth_cells,41402
madrid_sbf_metal,timed_endpoints,43826
madrid_sbf_metal,touched_instances,0
madrid_sbf_metal,wire_length_um,2.28722e+06
