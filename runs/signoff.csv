name,figure,value
badile_mtc,bench_ktags_per_s,1834
badile_mtc,cell_area_um2,1.39055e+06
badile_mtc,core_area_um2,4.22613e+06
badile_mtc,die_area_um2,4.31862e+06
badile_mtc,die_aspect,1.19798
badile_mtc,excepted_endpoints,1114
badile_mtc,exceptions,34
badile_mtc,hold_slack_ns,0.118418
badile_mtc,max_delays_ns,78.695
badile_mtc,period_ns,8.695
badile_mtc,power_mw,87.8327
badile_mtc,setup_slack_ns,1.41422
badile_mtc,synth_cells,62525
badile_mtc,timed_endpoints,54046
badile_mtc,wire_length_um,4.41442e+06
