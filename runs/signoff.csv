name,figure,value
ecrx_port,bench_cycles,21055
ecrx_port,bench_decode_interval,64
ecrx_port,cell_area_um2,3799.21
ecrx_port,core_area_um2,9431.92
ecrx_port,die_area_um2,9856.37
ecrx_port,excepted_endpoints,0
ecrx_port,exceptions,4
ecrx_port,hold_slack_ns,0.007659
ecrx_port,period_ns,0.9645
ecrx_port,power_mw,28.9902
ecrx_port,setup_slack_ns,0.037982
ecrx_port,synth_cells,23033
ecrx_port,timed_endpoints,20402
ecrx_port,wire_length_um,106752
ecrx_top,bench_cycles,21055
ecrx_top,bench_decode_interval,64
ecrx_top,cell_area_um2,7520.51
ecrx_top,core_area_um2,139186
ecrx_top,die_area_um2,141090
ecrx_top,excepted_endpoints,5036
ecrx_top,exceptions,26
ecrx_top,hold_slack_ns,0.010001
ecrx_top,max_delays_ns,10.9645
ecrx_top,period_ns,0.9645
ecrx_top,power_mw,183.998
ecrx_top,setup_slack_ns,0.009677
ecrx_top,synth_cells,41187
ecrx_top,timed_endpoints,32288
ecrx_top,wire_length_um,327804
