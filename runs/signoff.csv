name,figure,value
saone_vpu,bench_add512_cycles,9
saone_vpu,bench_mul512_cycles,128
saone_vpu,cell_area_um2,8865.16
saone_vpu,core_area_um2,17237.4
saone_vpu,die_area_um2,17939.1
saone_vpu,excepted_endpoints,600
saone_vpu,exceptions,14
saone_vpu,hold_slack_ns,0.011702
saone_vpu,max_delays_ns,1.25
saone_vpu,period_ns,1.25
saone_vpu,power_mw,22.4725
saone_vpu,setup_slack_ns,0.155195
saone_vpu,synth_cells,50503
saone_vpu,timed_endpoints,43414
saone_vpu,wire_length_um,411195
