name,figure,value
tisza_mae,bench_cycles_per_instance_tile,128
tisza_mae,bench_cycles_per_one_pass_tile,128
tisza_mae,cell_area_um2,7600.29
tisza_mae,core_area_um2,31659
tisza_mae,die_area_um2,33313
tisza_mae,excepted_endpoints,264
tisza_mae,exceptions,12
tisza_mae,hold_slack_ns,0.003771
tisza_mae,max_delays_ns,0.889
tisza_mae,period_ns,0.889
tisza_mae,power_mw,98.3405
tisza_mae,setup_slack_ns,0.038794
tisza_mae,synth_cells,54432
tisza_mae,timed_endpoints,33392
tisza_mae,wire_length_um,428345
tisza_mae-1_1,bench_cycles_per_instance_tile,128
tisza_mae-1_1,bench_cycles_per_one_pass_tile,128
tisza_mae-1_1,cell_area_um2,7758.69
tisza_mae-1_1,core_area_um2,31659
tisza_mae-1_1,die_area_um2,33313
tisza_mae-1_1,excepted_endpoints,264
tisza_mae-1_1,exceptions,12
tisza_mae-1_1,hold_slack_ns,0.006145
tisza_mae-1_1,max_delays_ns,0.889
tisza_mae-1_1,period_ns,0.889
tisza_mae-1_1,power_mw,100.525
tisza_mae-1_1,setup_slack_ns,0.00659
tisza_mae-1_1,synth_cells,54437
tisza_mae-1_1,timed_endpoints,33076
tisza_mae-1_1,wire_length_um,409342
