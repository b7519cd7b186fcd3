name,figure,value
kvc_bank,bench_att_read_cycles,7
kvc_bank,bench_fill_cycles_per_beat,1
kvc_bank,bench_path16_cycles,32
kvc_bank,bench_starved_path_cycles,2143
kvc_bank,cell_area_um2,3239.06
kvc_bank,core_area_um2,16422.9
kvc_bank,die_area_um2,17322.4
kvc_bank,excepted_endpoints,0
kvc_bank,exceptions,1
kvc_bank,hold_slack_ns,0.008501
kvc_bank,period_ns,1
kvc_bank,power_mw,25.7348
kvc_bank,setup_slack_ns,0.113491
kvc_bank,synth_cells,10893
kvc_bank,timed_endpoints,31778
kvc_bank,wire_length_um,201946
kvc_bank_eco,bench_att_read_cycles,7
kvc_bank_eco,bench_fill_cycles_per_beat,1
kvc_bank_eco,bench_path16_cycles,32
kvc_bank_eco,bench_starved_path_cycles,281
kvc_bank_eco,cell_area_um2,3240.58
kvc_bank_eco,core_area_um2,16422.9
kvc_bank_eco,die_area_um2,17322.4
kvc_bank_eco,eco_cells_pct,0.87156
kvc_bank_eco,excepted_endpoints,0
kvc_bank_eco,exceptions,1
kvc_bank_eco,hold_slack_ns,0.008691
kvc_bank_eco,period_ns,1
kvc_bank_eco,power_mw,25.9117
kvc_bank_eco,setup_slack_ns,0.028367
kvc_bank_eco,synth_cells,10905
kvc_bank_eco,timed_endpoints,31788
kvc_bank_eco,wire_length_um,202922
kvc_bank_r11,bench_fill_wait_cycles,4
kvc_bank_r11,bench_move_wait_cycles,6
kvc_bank_r11,cell_area_um2,3245.96
kvc_bank_r11,core_area_um2,16422.9
kvc_bank_r11,die_area_um2,17322.4
kvc_bank_r11,eco_cells_pct,1.77721
kvc_bank_r11,excepted_endpoints,0
kvc_bank_r11,exceptions,1
kvc_bank_r11,hold_slack_ns,0.009022
kvc_bank_r11,period_ns,1
kvc_bank_r11,power_mw,28.8755
kvc_bank_r11,setup_slack_ns,0.019241
kvc_bank_r11,synth_cells,10921
kvc_bank_r11,timed_endpoints,31808
kvc_bank_r11,wire_length_um,203540
kvc_bank_r12,bench_fill_wait_cycles,4
kvc_bank_r12,bench_move_wait_cycles,6
kvc_bank_r12,cell_area_um2,2963.34
kvc_bank_r12,core_area_um2,16422.9
kvc_bank_r12,die_area_um2,17322.4
kvc_bank_r12,excepted_endpoints,0
kvc_bank_r12,exceptions,1
kvc_bank_r12,hold_slack_ns,0.011241
kvc_bank_r12,period_ns,1
kvc_bank_r12,power_mw,24.0085
kvc_bank_r12,setup_slack_ns,0.118294
kvc_bank_r12,synth_cells,10917
kvc_bank_r12,timed_endpoints,31814
kvc_bank_r12,wire_length_um,207239
kvc_bank_r13,bench_fill_wait_cycles,4
kvc_bank_r13,bench_move_wait_cycles,6
kvc_bank_r13,cell_area_um2,3005.68
kvc_bank_r13,core_area_um2,16422.9
kvc_bank_r13,die_area_um2,17322.4
kvc_bank_r13,excepted_endpoints,0
kvc_bank_r13,exceptions,1
kvc_bank_r13,hold_slack_ns,0.009505
kvc_bank_r13,period_ns,1
kvc_bank_r13,power_mw,24.0154
kvc_bank_r13,setup_slack_ns,0.120688
kvc_bank_r13,synth_cells,10917
kvc_bank_r13,timed_endpoints,31922
kvc_bank_r13,wire_length_um,205815
kvc_top,bench_att_read_cycles,7
kvc_top,bench_fill_cycles_per_beat,1
kvc_top,bench_path16_cycles,32
kvc_top,bench_starved_path_cycles,2143
kvc_top,cell_area_um2,10610.6
kvc_top,core_area_um2,172633
kvc_top,die_area_um2,172633
kvc_top,excepted_endpoints,48
kvc_top,exceptions,8
kvc_top,hold_slack_ns,0.009575
kvc_top,max_delays_ns,11
kvc_top,period_ns,1
kvc_top,power_mw,136.75
kvc_top,setup_slack_ns,0.019057
kvc_top,synth_cells,55120
kvc_top,timed_endpoints,58310
kvc_top,wire_length_um,1.4023e+06
kvc_top_eco,bench_att_read_cycles,7
kvc_top_eco,bench_fill_cycles_per_beat,1
kvc_top_eco,bench_path16_cycles,32
kvc_top_eco,bench_starved_path_cycles,281
kvc_top_eco,cell_area_um2,10610.7
kvc_top_eco,core_area_um2,172633
kvc_top_eco,die_area_um2,172633
kvc_top_eco,excepted_endpoints,48
kvc_top_eco,exceptions,8
kvc_top_eco,hold_slack_ns,0.009575
kvc_top_eco,max_delays_ns,11
kvc_top_eco,period_ns,1
kvc_top_eco,power_mw,137.699
kvc_top_eco,setup_slack_ns,0.019063
kvc_top_eco,synth_cells,55120
kvc_top_eco,timed_endpoints,58326
kvc_top_eco,wire_length_um,1.40219e+06
kvc_top_r11,bench_att_read_cycles,7
kvc_top_r11,bench_fill_cycles_per_beat,1
kvc_top_r11,bench_held_fill_cycles,46
kvc_top_r11,bench_path16_cycles,32
kvc_top_r11,bench_starved_path_cycles,281
kvc_top_r11,cell_area_um2,10614.4
kvc_top_r11,core_area_um2,172633
kvc_top_r11,die_area_um2,172633
kvc_top_r11,eco_cells_pct,0.0855977
kvc_top_r11,excepted_endpoints,48
kvc_top_r11,exceptions,8
kvc_top_r11,hold_slack_ns,0.009575
kvc_top_r11,max_delays_ns,11
kvc_top_r11,period_ns,1
kvc_top_r11,power_mw,137.876
kvc_top_r11,setup_slack_ns,0.011518
kvc_top_r11,synth_cells,55162
kvc_top_r11,timed_endpoints,58326
kvc_top_r11,wire_length_um,1.40285e+06
kvc_top_r12,bench_att_read_cycles,7
kvc_top_r12,bench_fill_cycles_per_beat,1
kvc_top_r12,bench_held_fill_cycles,46
kvc_top_r12,bench_path16_cycles,32
kvc_top_r12,bench_starved_path_cycles,281
kvc_top_r12,cell_area_um2,10364.7
kvc_top_r12,core_area_um2,172633
kvc_top_r12,die_area_um2,172633
kvc_top_r12,excepted_endpoints,48
kvc_top_r12,exceptions,8
kvc_top_r12,hold_slack_ns,0.006376
kvc_top_r12,max_delays_ns,11
kvc_top_r12,period_ns,1
kvc_top_r12,power_mw,94.7173
kvc_top_r12,setup_slack_ns,0.029926
kvc_top_r12,synth_cells,53339
kvc_top_r12,timed_endpoints,58202
kvc_top_r12,wire_length_um,1.37191e+06
kvc_top_r13,bench_att_read_cycles,7
kvc_top_r13,bench_fill_cycles_per_beat,1
kvc_top_r13,bench_held_fill_cycles,46
kvc_top_r13,bench_path16_cycles,32
kvc_top_r13,bench_starved_path_cycles,281
kvc_top_r13,cell_area_um2,10511.7
kvc_top_r13,core_area_um2,172633
kvc_top_r13,die_area_um2,172633
kvc_top_r13,excepted_endpoints,48
kvc_top_r13,exceptions,7
kvc_top_r13,hold_slack_ns,0.009836
kvc_top_r13,max_delays_ns,11
kvc_top_r13,period_ns,1
kvc_top_r13,power_mw,95.3029
kvc_top_r13,setup_slack_ns,0.017537
kvc_top_r13,synth_cells,52884
kvc_top_r13,timed_endpoints,71955
kvc_top_r13,wire_length_um,1.38187e+06
