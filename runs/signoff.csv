name,figure,value
bhaktapur_eq,bench_front_cycles,8371
bhaktapur_eq,bench_pass_cycles,9067
bhaktapur_eq,cell_area_um2,1.473e+06
bhaktapur_eq,core_area_um2,3.86048e+06
bhaktapur_eq,die_area_um2,3.95139e+06
bhaktapur_eq,excepted_endpoints,3580
bhaktapur_eq,exceptions,39
bhaktapur_eq,hold_slack_ns,0.024932
bhaktapur_eq,max_delays_ns,14
bhaktapur_eq,period_ns,8.333
bhaktapur_eq,power_mw,81.4717
bhaktapur_eq,setup_slack_ns,0.25352
bhaktapur_eq,synth_cells,83483
bhaktapur_eq,timed_endpoints,58091
bhaktapur_eq,wire_length_um,6.12781e+06
