name,figure,value
mauchline_sr,bench_frame_cycles,8.30788e+06
mauchline_sr,cell_area_um2,6938.02
mauchline_sr,core_area_um2,55873
mauchline_sr,die_area_um2,56913.3
mauchline_sr,excepted_endpoints,2937
mauchline_sr,exceptions,28
mauchline_sr,hold_slack_ns,0.009524
mauchline_sr,max_delays_ns,12.4417
mauchline_sr,period_ns,0.84175
mauchline_sr,power_mw,66.5924
mauchline_sr,setup_slack_ns,0.013038
mauchline_sr,synth_cells,47232
mauchline_sr,timed_endpoints,26720
mauchline_sr,wire_length_um,322538
mauchline_sr_eco1,bench_frame_cycles,8.30788e+06
mauchline_sr_eco1,cell_area_um2,7331.83
mauchline_sr_eco1,core_area_um2,55873
mauchline_sr_eco1,die_area_um2,56913.3
mauchline_sr_eco1,excepted_endpoints,2883
mauchline_sr_eco1,exceptions,28
mauchline_sr_eco1,hold_slack_ns,0.00267
mauchline_sr_eco1,max_delays_ns,12.4417
mauchline_sr_eco1,period_ns,0.84175
mauchline_sr_eco1,power_mw,69.6958
mauchline_sr_eco1,setup_slack_ns,0.00862
mauchline_sr_eco1,synth_cells,46070
mauchline_sr_eco1,timed_endpoints,26614
mauchline_sr_eco1,wire_length_um,325359
