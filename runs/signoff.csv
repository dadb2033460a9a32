name,figure,value
badile_mtc,bench_ktags_per_s,1833
badile_mtc,cell_area_um2,1.37915e+06
badile_mtc,core_area_um2,4.19206e+06
badile_mtc,die_area_um2,4.28417e+06
badile_mtc,excepted_endpoints,3458
badile_mtc,exceptions,40
badile_mtc,hold_slack_ns,0.117469
badile_mtc,max_delays_ns,78.695
badile_mtc,period_ns,8.695
badile_mtc,power_mw,87.6138
badile_mtc,setup_slack_ns,1.33705
badile_mtc,synth_cells,61642
badile_mtc,timed_endpoints,53176
badile_mtc,wire_length_um,4.57461e+06
