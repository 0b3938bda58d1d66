name,figure,value
frame_builder,bench_l1_cycles,984
frame_builder,bench_symbol_cycles,27404
frame_builder,cell_area_um2,551276
frame_builder,core_area_um2,4.90911e+06
frame_builder,die_area_um2,5.0853e+06
frame_builder,die_aspect,1.40111
frame_builder,excepted_endpoints,10592
frame_builder,exceptions,8
frame_builder,hold_slack_ns,0.096032
frame_builder,max_delays_ns,9.943
frame_builder,period_ns,9.943
frame_builder,power_mw,5.82023
frame_builder,setup_slack_ns,1.04093
frame_builder,synth_cells,16160
frame_builder,timed_endpoints,33355
frame_builder,wire_length_um,1.92631e+06
frame_builder_bw10,bench_l1_cycles,984
frame_builder_bw10,bench_symbol_cycles,27404
frame_builder_bw10,cell_area_um2,585478
frame_builder_bw10,core_area_um2,5.50095e+06
frame_builder_bw10,die_area_um2,5.68737e+06
frame_builder_bw10,die_aspect,1.40111
frame_builder_bw10,excepted_endpoints,11326
frame_builder_bw10,exceptions,10
frame_builder_bw10,hold_slack_ns,0.098766
frame_builder_bw10,max_delays_ns,7.954
frame_builder_bw10,multicycles,3
frame_builder_bw10,period_ns,7.954
frame_builder_bw10,power_mw,7.63352
frame_builder_bw10,setup_slack_ns,0.08664
frame_builder_bw10,synth_cells,16639
frame_builder_bw10,timed_endpoints,34813
frame_builder_bw10,wire_length_um,2.18369e+06
frame_builder_bw10_eco2,bench_l1_cycles,984
frame_builder_bw10_eco2,bench_symbol_cycles,27404
frame_builder_bw10_eco2,cell_area_um2,573118
frame_builder_bw10_eco2,core_area_um2,5.50095e+06
frame_builder_bw10_eco2,die_area_um2,5.68737e+06
frame_builder_bw10_eco2,die_aspect,1.40111
frame_builder_bw10_eco2,excepted_endpoints,11320
frame_builder_bw10_eco2,exceptions,10
frame_builder_bw10_eco2,hold_slack_ns,0.077795
frame_builder_bw10_eco2,max_delays_ns,7.954
frame_builder_bw10_eco2,multicycles,3
frame_builder_bw10_eco2,period_ns,7.954
frame_builder_bw10_eco2,power_mw,10.4447
frame_builder_bw10_eco2,setup_slack_ns,0.109236
frame_builder_bw10_eco2,synth_cells,16655
frame_builder_bw10_eco2,timed_endpoints,34756
frame_builder_bw10_eco2,wire_length_um,2.15098e+06
frame_builder_eco2,bench_l1_cycles,984
frame_builder_eco2,bench_symbol_cycles,27404
frame_builder_eco2,cell_area_um2,532189
frame_builder_eco2,core_area_um2,4.90911e+06
frame_builder_eco2,die_area_um2,5.0853e+06
frame_builder_eco2,die_aspect,1.40111
frame_builder_eco2,excepted_endpoints,10604
frame_builder_eco2,exceptions,8
frame_builder_eco2,hold_slack_ns,0.095318
frame_builder_eco2,max_delays_ns,9.943
frame_builder_eco2,period_ns,9.943
frame_builder_eco2,power_mw,7.91811
frame_builder_eco2,setup_slack_ns,0.909426
frame_builder_eco2,synth_cells,16035
frame_builder_eco2,timed_endpoints,33303
frame_builder_eco2,wire_length_um,1.93452e+06
frame_builder_sky130,bench_l1_cycles,984
frame_builder_sky130,bench_symbol_cycles,27404
frame_builder_sky130,synth_cells,13930
frame_builder_sky130_eco2,bench_l1_cycles,984
frame_builder_sky130_eco2,bench_symbol_cycles,27404
frame_builder_sky130_eco2,synth_cells,13788
