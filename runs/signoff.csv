name,figure,value
saone_vpu,bench_add512_cycles,9
saone_vpu,bench_mul512_cycles,256
saone_vpu,cell_area_um2,8551.11
saone_vpu,core_area_um2,16632.1
saone_vpu,die_area_um2,17321.5
saone_vpu,excepted_endpoints,604
saone_vpu,exceptions,14
saone_vpu,hold_slack_ns,0.011169
saone_vpu,max_delays_ns,1.25
saone_vpu,period_ns,1.25
saone_vpu,power_mw,20.8726
saone_vpu,setup_slack_ns,0.083595
saone_vpu,synth_cells,48327
saone_vpu,timed_endpoints,42902
saone_vpu,wire_length_um,398313
saone_vpu-900,bench_add512_cycles,9
saone_vpu-900,bench_mul512_cycles,256
saone_vpu-900,cell_area_um2,8478.36
saone_vpu-900,core_area_um2,16632.1
saone_vpu-900,die_area_um2,17321.5
saone_vpu-900,excepted_endpoints,604
saone_vpu-900,exceptions,14
saone_vpu-900,hold_slack_ns,0.011328
saone_vpu-900,max_delays_ns,1.111
saone_vpu-900,period_ns,1.111
saone_vpu-900,power_mw,21.8059
saone_vpu-900,setup_slack_ns,0.080252
saone_vpu-900,synth_cells,49138
saone_vpu-900,timed_endpoints,42902
saone_vpu-900,wire_length_um,404312
saone_vpu-dense,bench_add512_cycles,9
saone_vpu-dense,bench_mul512_cycles,256
saone_vpu-dense,cell_area_um2,8409.98
saone_vpu-dense,core_area_um2,14014.7
saone_vpu-dense,die_area_um2,14648.1
saone_vpu-dense,excepted_endpoints,604
saone_vpu-dense,exceptions,14
saone_vpu-dense,hold_slack_ns,0.010203
saone_vpu-dense,max_delays_ns,1.25
saone_vpu-dense,period_ns,1.25
saone_vpu-dense,power_mw,20.3585
saone_vpu-dense,setup_slack_ns,0.080162
saone_vpu-dense,synth_cells,48327
saone_vpu-dense,timed_endpoints,42902
saone_vpu-dense,wire_length_um,374048
saone_vpu-lp,bench_add512_cycles,9
saone_vpu-lp,bench_mul512_cycles,256
saone_vpu-lp,cell_area_um2,8249.15
saone_vpu-lp,core_area_um2,16632.1
saone_vpu-lp,die_area_um2,17321.5
saone_vpu-lp,excepted_endpoints,608
saone_vpu-lp,exceptions,14
saone_vpu-lp,hold_slack_ns,0.005997
saone_vpu-lp,max_delays_ns,1.25
saone_vpu-lp,period_ns,1.25
saone_vpu-lp,power_mw,14.8373
saone_vpu-lp,setup_slack_ns,0.035143
saone_vpu-lp,synth_cells,46713
saone_vpu-lp,timed_endpoints,42978
saone_vpu-lp,wire_length_um,401121
saone_vpu-r2,bench_add512_cycles,9
saone_vpu-r2,bench_mul512_cycles,256
saone_vpu-r2,cell_area_um2,8494.28
saone_vpu-r2,core_area_um2,16632.1
saone_vpu-r2,die_area_um2,17321.5
saone_vpu-r2,excepted_endpoints,608
saone_vpu-r2,exceptions,14
saone_vpu-r2,hold_slack_ns,0.008844
saone_vpu-r2,max_delays_ns,1.25
saone_vpu-r2,period_ns,1.25
saone_vpu-r2,power_mw,20.3779
saone_vpu-r2,setup_slack_ns,0.047453
saone_vpu-r2,synth_cells,48728
saone_vpu-r2,timed_endpoints,43140
saone_vpu-r2,wire_length_um,432735
