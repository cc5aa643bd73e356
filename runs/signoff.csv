name,figure,value
jmx_part,bench_step_rate_pct,84.5
jmx_part,cell_area_um2,2677.6
jmx_part,core_area_um2,15135.4
jmx_part,die_area_um2,15724
jmx_part,excepted_endpoints,0
jmx_part,exceptions,2
jmx_part,hold_slack_ns,0.013387
jmx_part,period_ns,0.853
jmx_part,power_mw,30.5335
jmx_part,setup_slack_ns,0.096546
jmx_part,synth_cells,15526
jmx_part,timed_endpoints,14152
jmx_part,wire_length_um,225135
jmx_top,bench_early_step_rate_pct,84.7
jmx_top,bench_step_rate_pct,84.5
jmx_top,cell_area_um2,13612.3
jmx_top,core_area_um2,226073
jmx_top,die_area_um2,230607
jmx_top,excepted_endpoints,38
jmx_top,exceptions,6
jmx_top,hold_slack_ns,-0.034612
jmx_top,multicycles,3
jmx_top,period_ns,0.853
jmx_top,power_mw,361.997
jmx_top,setup_slack_ns,-0.110068
jmx_top,synth_cells,43284
jmx_top,timed_endpoints,74824
jmx_top,wire_length_um,3.17762e+06
