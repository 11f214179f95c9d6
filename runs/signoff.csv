name,figure,value
ctr_quad,bench_detections_per_kcycle,1000
ctr_quad,cell_area_um2,317190
ctr_quad,core_area_um2,1.028e+06
ctr_quad,die_area_um2,1.05472e+06
ctr_quad,excepted_endpoints,304
ctr_quad,exceptions,14
ctr_quad,hold_slack_ns,0.10448
ctr_quad,max_delays_ns,18.108
ctr_quad,period_ns,8.333
ctr_quad,power_mw,12.1521
ctr_quad,setup_slack_ns,0.682897
ctr_quad,synth_cells,11013
ctr_quad,timed_endpoints,27966
ctr_quad,wire_length_um,850239
ctr_top,bench_detections_per_kcycle,1000
ctr_top,cell_area_um2,426903
ctr_top,core_area_um2,5.4236e+06
ctr_top,die_area_um2,5.52585e+06
ctr_top,excepted_endpoints,992
ctr_top,exceptions,19
ctr_top,hold_slack_ns,0.092722
ctr_top,max_delays_ns,18.108
ctr_top,period_ns,8.333
ctr_top,power_mw,64.38
ctr_top,setup_slack_ns,0.557971
ctr_top,synth_cells,16080
ctr_top,timed_endpoints,29058
ctr_top,wire_length_um,2.25828e+06
