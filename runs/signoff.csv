name,figure,value
jmx_part,bench_step_rate_pct,84.5
jmx_part,cell_area_um2,2880.26
jmx_part,core_area_um2,15135.4
jmx_part,die_area_um2,15724
jmx_part,excepted_endpoints,0
jmx_part,exceptions,2
jmx_part,hold_slack_ns,0.005124
jmx_part,period_ns,0.853
jmx_part,power_mw,31.7298
jmx_part,setup_slack_ns,0.064996
jmx_part,synth_cells,15559
jmx_part,timed_endpoints,14138
jmx_part,wire_length_um,234651
