name,figure,value
ctr_quad,bench_detections_per_kcycle,1000
ctr_quad,cell_area_um2,322441
ctr_quad,core_area_um2,1.01048e+06
ctr_quad,die_area_um2,1.03657e+06
ctr_quad,excepted_endpoints,300
ctr_quad,exceptions,14
ctr_quad,hold_slack_ns,0.066804
ctr_quad,max_delays_ns,18.108
ctr_quad,period_ns,8.333
ctr_quad,power_mw,12.4322
ctr_quad,setup_slack_ns,0.418955
ctr_quad,synth_cells,11052
ctr_quad,timed_endpoints,27975
ctr_quad,wire_length_um,871840
ctr_top,bench_detections_per_kcycle,1000
ctr_top,cell_area_um2,424243
ctr_top,core_area_um2,5.46812e+06
ctr_top,die_area_um2,5.57198e+06
ctr_top,excepted_endpoints,968
ctr_top,exceptions,17
ctr_top,hold_slack_ns,0.108507
ctr_top,max_delays_ns,18.108
ctr_top,period_ns,8.333
ctr_top,power_mw,65.3794
ctr_top,setup_slack_ns,0.400131
ctr_top,synth_cells,16119
ctr_top,timed_endpoints,29174
ctr_top,wire_length_um,2.10771e+06
