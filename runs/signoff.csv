name,figure,value
jmx_part,bench_step_rate_pct,84.5
jmx_part,cell_area_um2,2884.19
jmx_part,core_area_um2,15135.4
jmx_part,die_area_um2,15724
jmx_part,excepted_endpoints,0
jmx_part,exceptions,2
jmx_part,hold_slack_ns,0.005499
jmx_part,period_ns,0.853
jmx_part,power_mw,31.7622
jmx_part,setup_slack_ns,0.080754
jmx_part,synth_cells,15559
jmx_part,timed_endpoints,14138
jmx_part,wire_length_um,235933
