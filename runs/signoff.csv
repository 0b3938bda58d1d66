name,figure,value
frame_builder,bench_l1_cycles,984
frame_builder,bench_symbol_cycles,27404
frame_builder,cell_area_um2,570280
frame_builder,core_area_um2,4.90911e+06
frame_builder,die_area_um2,5.0853e+06
frame_builder,die_aspect,1.40111
frame_builder,excepted_endpoints,10580
frame_builder,exceptions,8
frame_builder,hold_slack_ns,0.058633
frame_builder,max_delays_ns,9.943
frame_builder,period_ns,9.943
frame_builder,power_mw,10.4586
frame_builder,setup_slack_ns,0.623467
frame_builder,synth_cells,15957
frame_builder,timed_endpoints,33186
frame_builder,wire_length_um,1.91519e+06
frame_builder_eco1,bench_l1_cycles,984
frame_builder_eco1,bench_symbol_cycles,27404
frame_builder_eco1,cell_area_um2,572102
frame_builder_eco1,core_area_um2,4.90911e+06
frame_builder_eco1,die_area_um2,5.0853e+06
frame_builder_eco1,die_aspect,1.40111
frame_builder_eco1,excepted_endpoints,10612
frame_builder_eco1,exceptions,8
frame_builder_eco1,hold_slack_ns,0.063964
frame_builder_eco1,max_delays_ns,9.943
frame_builder_eco1,period_ns,9.943
frame_builder_eco1,power_mw,10.5657
frame_builder_eco1,setup_slack_ns,0.531604
frame_builder_eco1,synth_cells,16147
frame_builder_eco1,timed_endpoints,33282
frame_builder_eco1,wire_length_um,1.9489e+06
frame_builder_sky130,bench_l1_cycles,984
frame_builder_sky130,bench_symbol_cycles,27404
frame_builder_sky130,synth_cells,13950
frame_builder_sky130_eco1,bench_l1_cycles,984
frame_builder_sky130_eco1,bench_symbol_cycles,27404
frame_builder_sky130_eco1,synth_cells,13930
