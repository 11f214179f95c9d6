name,figure,value
ctr_quad,bench_detections_per_kcycle,1000
ctr_quad,cell_area_um2,316293
ctr_quad,core_area_um2,1.02724e+06
ctr_quad,die_area_um2,1.05395e+06
ctr_quad,excepted_endpoints,304
ctr_quad,exceptions,14
ctr_quad,hold_slack_ns,0.089706
ctr_quad,max_delays_ns,18.108
ctr_quad,period_ns,8.333
ctr_quad,power_mw,12.2809
ctr_quad,setup_slack_ns,0.727418
ctr_quad,synth_cells,11028
ctr_quad,timed_endpoints,27966
ctr_quad,wire_length_um,852464
