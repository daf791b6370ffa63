name,figure,value
dpu,bench_line_cycles,544
dpu,cell_area_um2,492357
dpu,core_area_um2,6.99234e+06
dpu,die_area_um2,7.11759e+06
dpu,excepted_endpoints,3902
dpu,exceptions,16
dpu,hold_slack_ns,0.079559
dpu,max_delays_ns,12
dpu,period_ns,12.25
dpu,power_mw,85.0589
dpu,setup_slack_ns,-0.189995
dpu,synth_cells,34886
dpu,timed_endpoints,50311
dpu,wire_length_um,3.12652e+06
