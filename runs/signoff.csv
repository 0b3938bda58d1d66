name,figure,value
frame_builder,bench_l1_cycles,984
frame_builder,bench_symbol_cycles,27404
frame_builder,cell_area_um2,513341
frame_builder,core_area_um2,4.90911e+06
frame_builder,die_area_um2,5.0853e+06
frame_builder,die_aspect,1.40111
frame_builder,excepted_endpoints,10610
frame_builder,exceptions,8
frame_builder,hold_slack_ns,0.03706
frame_builder,max_delays_ns,9.943
frame_builder,period_ns,9.943
frame_builder,power_mw,7.72505
frame_builder,setup_slack_ns,1.0948
frame_builder,synth_cells,16148
frame_builder,timed_endpoints,33295
frame_builder,wire_length_um,1.91781e+06
frame_builder_bw10,bench_l1_cycles,984
frame_builder_bw10,bench_symbol_cycles,27404
frame_builder_bw10,cell_area_um2,547060
frame_builder_bw10,core_area_um2,5.50095e+06
frame_builder_bw10,die_area_um2,5.68737e+06
frame_builder_bw10,die_aspect,1.40111
frame_builder_bw10,excepted_endpoints,11318
frame_builder_bw10,exceptions,10
frame_builder_bw10,hold_slack_ns,0.027248
frame_builder_bw10,max_delays_ns,7.954
frame_builder_bw10,multicycles,3
frame_builder_bw10,period_ns,7.954
frame_builder_bw10,power_mw,10.0422
frame_builder_bw10,setup_slack_ns,0.24886
frame_builder_bw10,synth_cells,16439
frame_builder_bw10,timed_endpoints,34744
frame_builder_bw10,wire_length_um,2.1451e+06
frame_builder_sky130,bench_l1_cycles,984
frame_builder_sky130,bench_symbol_cycles,27404
frame_builder_sky130,synth_cells,13930
