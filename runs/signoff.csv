name,figure,value
dpu,bench_line_cycles,544
dpu,cell_area_um2,490838
dpu,core_area_um2,6.99234e+06
dpu,die_area_um2,7.11759e+06
dpu,excepted_endpoints,1306
dpu,exceptions,16
dpu,hold_slack_ns,0.03342
dpu,max_delays_ns,12
dpu,period_ns,12.25
dpu,power_mw,84.7109
dpu,setup_slack_ns,0.034764
dpu,synth_cells,34886
dpu,timed_endpoints,50335
dpu,wire_length_um,3.02099e+06
dpu_strip,bench_line_cycles,544
dpu_strip,cell_area_um2,492889
dpu_strip,core_area_um2,6.11897e+06
dpu_strip,die_area_um2,6.23286e+06
dpu_strip,excepted_endpoints,1306
dpu_strip,exceptions,16
dpu_strip,hold_slack_ns,0.012108
dpu_strip,max_delays_ns,12
dpu_strip,period_ns,12.25
dpu_strip,power_mw,85.2612
dpu_strip,setup_slack_ns,0.036574
dpu_strip,synth_cells,34886
dpu_strip,timed_endpoints,50344
dpu_strip,wire_length_um,3.02424e+06
