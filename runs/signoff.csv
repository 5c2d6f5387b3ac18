name,figure,value
cuyo_rou,bench_cycles,3163
cuyo_rou,bench_release_latency_max,10
cuyo_rou,bench_stamps_in_per_kcycle,1000
cuyo_rou,bench_stamps_retired_per_kcycle,1000
cuyo_rou,bench_ticket_latency_max,8
cuyo_rou,cell_area_um2,870.12
cuyo_rou,core_area_um2,71484.5
cuyo_rou,die_area_um2,72649.9
cuyo_rou,excepted_endpoints,738
cuyo_rou,exceptions,9
cuyo_rou,hold_slack_ns,0.011733
cuyo_rou,max_delays_ns,12.5143
cuyo_rou,period_ns,1.14286
cuyo_rou,power_mw,107.427
cuyo_rou,setup_slack_ns,0.150034
cuyo_rou,synth_cells,4235
cuyo_rou,timed_endpoints,5308
cuyo_rou,wire_length_um,69390.2
cuyo_rou_1ghz,bench_cycles,3158
cuyo_rou_1ghz,bench_release_latency_max,10
cuyo_rou_1ghz,bench_stamps_in_per_kcycle,1000
cuyo_rou_1ghz,bench_stamps_retired_per_kcycle,1000
cuyo_rou_1ghz,bench_ticket_latency_max,8
cuyo_rou_1ghz,cell_area_um2,885.006
cuyo_rou_1ghz,core_area_um2,71484.5
cuyo_rou_1ghz,die_area_um2,72649.9
cuyo_rou_1ghz,excepted_endpoints,742
cuyo_rou_1ghz,exceptions,9
cuyo_rou_1ghz,hold_slack_ns,0.009616
cuyo_rou_1ghz,max_delays_ns,12.3714
cuyo_rou_1ghz,period_ns,1
cuyo_rou_1ghz,power_mw,118.715
cuyo_rou_1ghz,setup_slack_ns,0.139527
cuyo_rou_1ghz,synth_cells,4275
cuyo_rou_1ghz,timed_endpoints,5312
cuyo_rou_1ghz,wire_length_um,70770.2
cuyo_rou_a1,bench_cycles,3163
cuyo_rou_a1,bench_release_latency_max,10
cuyo_rou_a1,bench_stamps_in_per_kcycle,1000
cuyo_rou_a1,bench_stamps_retired_per_kcycle,1000
cuyo_rou_a1,bench_ticket_latency_max,8
cuyo_rou_a1,cell_area_um2,870.12
cuyo_rou_a1,core_area_um2,71484.5
cuyo_rou_a1,die_area_um2,72649.9
cuyo_rou_a1,excepted_endpoints,742
cuyo_rou_a1,exceptions,9
cuyo_rou_a1,hold_slack_ns,0.011832
cuyo_rou_a1,max_delays_ns,12.5143
cuyo_rou_a1,period_ns,1.14286
cuyo_rou_a1,power_mw,107.428
cuyo_rou_a1,setup_slack_ns,0.149553
cuyo_rou_a1,synth_cells,4225
cuyo_rou_a1,timed_endpoints,5310
cuyo_rou_a1,wire_length_um,70694.7
cuyo_rou_b0,bench_cycles,3163
cuyo_rou_b0,bench_release_latency_max,10
cuyo_rou_b0,bench_stamps_in_per_kcycle,1000
cuyo_rou_b0,bench_stamps_retired_per_kcycle,1000
cuyo_rou_b0,bench_ticket_latency_max,8
cuyo_rou_b0,cell_area_um2,890.925
cuyo_rou_b0,core_area_um2,65806.4
cuyo_rou_b0,die_area_um2,66923.4
cuyo_rou_b0,excepted_endpoints,742
cuyo_rou_b0,exceptions,9
cuyo_rou_b0,hold_slack_ns,0.010664
cuyo_rou_b0,max_delays_ns,12.5143
cuyo_rou_b0,period_ns,1.14286
cuyo_rou_b0,power_mw,84.1899
cuyo_rou_b0,setup_slack_ns,0.076188
cuyo_rou_b0,synth_cells,4406
cuyo_rou_b0,timed_endpoints,5312
cuyo_rou_b0,wire_length_um,70371.8
cuyo_rou_eco,bench_cycles,3163
cuyo_rou_eco,bench_release_latency_max,10
cuyo_rou_eco,bench_stamps_in_per_kcycle,1000
cuyo_rou_eco,bench_stamps_retired_per_kcycle,1000
cuyo_rou_eco,bench_ticket_latency_max,8
cuyo_rou_eco,cell_area_um2,880.384
cuyo_rou_eco,core_area_um2,71484.5
cuyo_rou_eco,die_area_um2,72649.9
cuyo_rou_eco,excepted_endpoints,738
cuyo_rou_eco,exceptions,9
cuyo_rou_eco,hold_slack_ns,0.011841
cuyo_rou_eco,max_delays_ns,12.5143
cuyo_rou_eco,period_ns,1.14286
cuyo_rou_eco,power_mw,107.47
cuyo_rou_eco,setup_slack_ns,0.12457
cuyo_rou_eco,synth_cells,4235
cuyo_rou_eco,timed_endpoints,5308
cuyo_rou_eco,wire_length_um,74517.6
cuyo_rou_eco_a1,bench_cycles,3163
cuyo_rou_eco_a1,bench_release_latency_max,10
cuyo_rou_eco_a1,bench_stamps_in_per_kcycle,1000
cuyo_rou_eco_a1,bench_stamps_retired_per_kcycle,1000
cuyo_rou_eco_a1,bench_ticket_latency_max,8
cuyo_rou_eco_a1,cell_area_um2,880.384
cuyo_rou_eco_a1,core_area_um2,71484.5
cuyo_rou_eco_a1,die_area_um2,72649.9
cuyo_rou_eco_a1,excepted_endpoints,742
cuyo_rou_eco_a1,exceptions,9
cuyo_rou_eco_a1,hold_slack_ns,0.011878
cuyo_rou_eco_a1,max_delays_ns,12.5143
cuyo_rou_eco_a1,period_ns,1.14286
cuyo_rou_eco_a1,power_mw,107.472
cuyo_rou_eco_a1,setup_slack_ns,0.124672
cuyo_rou_eco_a1,synth_cells,4225
cuyo_rou_eco_a1,timed_endpoints,5310
cuyo_rou_eco_a1,wire_length_um,75823.3
epoch_bank,bench_cycles,3163
epoch_bank,bench_release_latency_max,10
epoch_bank,bench_stamps_in_per_kcycle,1000
epoch_bank,bench_stamps_retired_per_kcycle,1000
epoch_bank,bench_ticket_latency_max,8
epoch_bank,cell_area_um2,2927.47
epoch_bank,core_area_um2,8048.86
epoch_bank,die_area_um2,8455
epoch_bank,excepted_endpoints,0
epoch_bank,exceptions,2
epoch_bank,hold_slack_ns,0.008142
epoch_bank,period_ns,1.14286
epoch_bank,power_mw,19.9348
epoch_bank,setup_slack_ns,0.06796
epoch_bank,synth_cells,17585
epoch_bank,timed_endpoints,17654
epoch_bank,wire_length_um,106442
epoch_bank_1ghz,bench_cycles,3158
epoch_bank_1ghz,bench_release_latency_max,10
epoch_bank_1ghz,bench_stamps_in_per_kcycle,1000
epoch_bank_1ghz,bench_stamps_retired_per_kcycle,1000
epoch_bank_1ghz,bench_ticket_latency_max,8
epoch_bank_1ghz,cell_area_um2,2917.37
epoch_bank_1ghz,core_area_um2,8048.86
epoch_bank_1ghz,die_area_um2,8455
epoch_bank_1ghz,excepted_endpoints,0
epoch_bank_1ghz,exceptions,2
epoch_bank_1ghz,hold_slack_ns,0.012473
epoch_bank_1ghz,period_ns,1
epoch_bank_1ghz,power_mw,22.1166
epoch_bank_1ghz,setup_slack_ns,0.037168
epoch_bank_1ghz,synth_cells,17505
epoch_bank_1ghz,timed_endpoints,17654
epoch_bank_1ghz,wire_length_um,107999
epoch_bank_b0,bench_cycles,3163
epoch_bank_b0,bench_release_latency_max,10
epoch_bank_b0,bench_stamps_in_per_kcycle,1000
epoch_bank_b0,bench_stamps_retired_per_kcycle,1000
epoch_bank_b0,bench_ticket_latency_max,8
epoch_bank_b0,cell_area_um2,2501.08
epoch_bank_b0,core_area_um2,7114.57
epoch_bank_b0,die_area_um2,7496.69
epoch_bank_b0,excepted_endpoints,0
epoch_bank_b0,exceptions,2
epoch_bank_b0,hold_slack_ns,0.0103
epoch_bank_b0,period_ns,1.14286
epoch_bank_b0,power_mw,15.2081
epoch_bank_b0,setup_slack_ns,0.063904
epoch_bank_b0,synth_cells,10637
epoch_bank_b0,timed_endpoints,17910
epoch_bank_b0,wire_length_um,85817.8
slot_tracker,bench_cycles,3163
slot_tracker,bench_release_latency_max,10
slot_tracker,bench_stamps_in_per_kcycle,1000
slot_tracker,bench_stamps_retired_per_kcycle,1000
slot_tracker,bench_ticket_latency_max,8
slot_tracker,cell_area_um2,3954.77
slot_tracker,core_area_um2,11386
slot_tracker,die_area_um2,11851.7
slot_tracker,excepted_endpoints,0
slot_tracker,exceptions,2
slot_tracker,hold_slack_ns,0.010355
slot_tracker,period_ns,1.14286
slot_tracker,power_mw,25.4499
slot_tracker,setup_slack_ns,0.03765
slot_tracker,synth_cells,26079
slot_tracker,timed_endpoints,17150
slot_tracker,wire_length_um,219837
slot_tracker_1ghz,bench_cycles,3158
slot_tracker_1ghz,bench_release_latency_max,10
slot_tracker_1ghz,bench_stamps_in_per_kcycle,1000
slot_tracker_1ghz,bench_stamps_retired_per_kcycle,1000
slot_tracker_1ghz,bench_ticket_latency_max,8
slot_tracker_1ghz,cell_area_um2,3988.05
slot_tracker_1ghz,core_area_um2,11386
slot_tracker_1ghz,die_area_um2,11851.7
slot_tracker_1ghz,excepted_endpoints,0
slot_tracker_1ghz,exceptions,2
slot_tracker_1ghz,hold_slack_ns,0.008398
slot_tracker_1ghz,period_ns,1
slot_tracker_1ghz,power_mw,27.6565
slot_tracker_1ghz,setup_slack_ns,0.029733
slot_tracker_1ghz,synth_cells,26099
slot_tracker_1ghz,timed_endpoints,17150
slot_tracker_1ghz,wire_length_um,222648
slot_tracker_b0,bench_cycles,3163
slot_tracker_b0,bench_release_latency_max,10
slot_tracker_b0,bench_stamps_in_per_kcycle,1000
slot_tracker_b0,bench_stamps_retired_per_kcycle,1000
slot_tracker_b0,bench_ticket_latency_max,8
slot_tracker_b0,cell_area_um2,4157.85
slot_tracker_b0,core_area_um2,11386
slot_tracker_b0,die_area_um2,11851.7
slot_tracker_b0,excepted_endpoints,0
slot_tracker_b0,exceptions,2
slot_tracker_b0,hold_slack_ns,0.01027
slot_tracker_b0,period_ns,1.14286
slot_tracker_b0,power_mw,21.0274
slot_tracker_b0,setup_slack_ns,0.027117
slot_tracker_b0,synth_cells,27244
slot_tracker_b0,timed_endpoints,17666
slot_tracker_b0,wire_length_um,234291
