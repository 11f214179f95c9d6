name,figure,value
ctr_quad,bench_detections_per_kcycle,1000
ctr_quad,cell_area_um2,320907
ctr_quad,core_area_um2,1.01048e+06
ctr_quad,die_area_um2,1.03657e+06
ctr_quad,excepted_endpoints,300
ctr_quad,exceptions,14
ctr_quad,hold_slack_ns,0.075067
ctr_quad,max_delays_ns,18.108
ctr_quad,period_ns,8.333
ctr_quad,power_mw,12.4517
ctr_quad,setup_slack_ns,0.454727
ctr_quad,synth_cells,11035
ctr_quad,timed_endpoints,28050
ctr_quad,wire_length_um,866523
ctr_quad_eco,bench_detections_per_kcycle,1000
ctr_quad_eco,cell_area_um2,322898
ctr_quad_eco,core_area_um2,1.01048e+06
ctr_quad_eco,die_area_um2,1.03657e+06
ctr_quad_eco,excepted_endpoints,300
ctr_quad_eco,exceptions,14
ctr_quad_eco,hold_slack_ns,0.066783
ctr_quad_eco,max_delays_ns,18.108
ctr_quad_eco,period_ns,8.333
ctr_quad_eco,power_mw,12.4597
ctr_quad_eco,setup_slack_ns,0.210148
ctr_quad_eco,synth_cells,11068
ctr_quad_eco,timed_endpoints,27993
ctr_quad_eco,wire_length_um,875340
ctr_top,bench_detections_per_kcycle,1000
ctr_top,cell_area_um2,425479
ctr_top,core_area_um2,5.46812e+06
ctr_top,die_area_um2,5.57198e+06
ctr_top,excepted_endpoints,968
ctr_top,exceptions,17
ctr_top,hold_slack_ns,0.108986
ctr_top,max_delays_ns,18.108
ctr_top,period_ns,8.333
ctr_top,power_mw,65.277
ctr_top,setup_slack_ns,0.330506
ctr_top,synth_cells,16485
ctr_top,timed_endpoints,29718
ctr_top,wire_length_um,2.10642e+06
ctr_top_eco,bench_detections_per_kcycle,1000
ctr_top_eco,cell_area_um2,425121
ctr_top_eco,core_area_um2,5.46812e+06
ctr_top_eco,die_area_um2,5.57198e+06
ctr_top_eco,excepted_endpoints,968
ctr_top_eco,exceptions,17
ctr_top_eco,hold_slack_ns,0.103438
ctr_top_eco,max_delays_ns,18.108
ctr_top_eco,period_ns,8.333
ctr_top_eco,power_mw,65.5671
ctr_top_eco,setup_slack_ns,0.22955
ctr_top_eco,synth_cells,16149
ctr_top_eco,timed_endpoints,29222
ctr_top_eco,wire_length_um,2.11883e+06
