name,figure,value
dpu,bench_line_cycles,544
dpu,cell_area_um2,492605
dpu,core_area_um2,6.99234e+06
dpu,die_area_um2,7.11759e+06
dpu,excepted_endpoints,3902
dpu,exceptions,16
dpu,hold_slack_ns,0.049428
dpu,max_delays_ns,12
dpu,period_ns,12.25
dpu,power_mw,85.1151
dpu,setup_slack_ns,0.027692
dpu,synth_cells,34886
dpu,timed_endpoints,50311
dpu,wire_length_um,3.12449e+06
dpu_strip,bench_line_cycles,544
dpu_strip,cell_area_um2,492965
dpu_strip,core_area_um2,6.11897e+06
dpu_strip,die_area_um2,6.23286e+06
dpu_strip,excepted_endpoints,1306
dpu_strip,exceptions,16
dpu_strip,hold_slack_ns,0.012114
dpu_strip,max_delays_ns,12
dpu_strip,period_ns,12.25
dpu_strip,power_mw,85.26
dpu_strip,setup_slack_ns,0.035743
dpu_strip,synth_cells,34886
dpu_strip,timed_endpoints,50344
dpu_strip,wire_length_um,3.02437e+06
