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
