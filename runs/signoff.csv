name,figure,value
badile_mtc,bench_ktags_per_s,1833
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
badile_mtc_140,bench_ktags_per_s,1770
badile_mtc_140,cell_area_um2,1.41819e+06
badile_mtc_140,core_area_um2,4.22613e+06
badile_mtc_140,die_area_um2,4.31862e+06
badile_mtc_140,die_aspect,1.19798
badile_mtc_140,excepted_endpoints,1180
badile_mtc_140,exceptions,36
badile_mtc_140,hold_slack_ns,0.128186
badile_mtc_140,ktags_per_s_at_140,2154.88
badile_mtc_140,max_delays_ns,77.142
badile_mtc_140,multicycles,3
badile_mtc_140,period_ns,7.142
badile_mtc_140,power_mw,97.6445
badile_mtc_140,setup_slack_ns,0.197369
badile_mtc_140,synth_cells,62741
badile_mtc_140,timed_endpoints,54054
badile_mtc_140,wire_length_um,4.66339e+06
badile_mtc_15,bench_ktags_per_s,1833
badile_mtc_15,cell_area_um2,1.29807e+06
badile_mtc_15,core_area_um2,3.84307e+06
badile_mtc_15,die_area_um2,3.93129e+06
badile_mtc_15,die_aspect,1.19771
badile_mtc_15,excepted_endpoints,1098
badile_mtc_15,exceptions,34
badile_mtc_15,hold_slack_ns,0.099948
badile_mtc_15,max_delays_ns,78.695
badile_mtc_15,period_ns,8.695
badile_mtc_15,power_mw,33.2114
badile_mtc_15,setup_slack_ns,1.24006
badile_mtc_15,synth_cells,41023
badile_mtc_15,timed_endpoints,54548
badile_mtc_15,wire_length_um,4.57586e+06
badile_mtc_16,bench_ktags_per_s,1770
badile_mtc_16,cell_area_um2,1.41586e+06
badile_mtc_16,core_area_um2,4.22613e+06
badile_mtc_16,die_area_um2,4.31862e+06
badile_mtc_16,die_aspect,1.19798
badile_mtc_16,excepted_endpoints,1180
badile_mtc_16,exceptions,36
badile_mtc_16,hold_slack_ns,0.122135
badile_mtc_16,ktags_per_s_at_140,2154.88
badile_mtc_16,max_delays_ns,77.142
badile_mtc_16,multicycles,3
badile_mtc_16,period_ns,7.142
badile_mtc_16,power_mw,97.4785
badile_mtc_16,setup_slack_ns,0.190331
badile_mtc_16,synth_cells,62963
badile_mtc_16,timed_endpoints,54186
badile_mtc_16,wire_length_um,4.54554e+06
badile_mtc_eco1,bench_ktags_per_s,1833
badile_mtc_eco1,cell_area_um2,1.39058e+06
badile_mtc_eco1,core_area_um2,4.22613e+06
badile_mtc_eco1,die_area_um2,4.31862e+06
badile_mtc_eco1,die_aspect,1.19798
badile_mtc_eco1,excepted_endpoints,1088
badile_mtc_eco1,exceptions,34
badile_mtc_eco1,hold_slack_ns,0.118259
badile_mtc_eco1,max_delays_ns,78.695
badile_mtc_eco1,period_ns,8.695
badile_mtc_eco1,power_mw,87.8342
badile_mtc_eco1,setup_slack_ns,1.41422
badile_mtc_eco1,synth_cells,62572
badile_mtc_eco1,timed_endpoints,54043
badile_mtc_eco1,wire_length_um,4.41563e+06
badile_mtc_lp,bench_ktags_per_s,1833
badile_mtc_lp,cell_area_um2,1.28734e+06
badile_mtc_lp,core_area_um2,3.84307e+06
badile_mtc_lp,die_area_um2,3.93129e+06
badile_mtc_lp,die_aspect,1.19771
badile_mtc_lp,excepted_endpoints,1098
badile_mtc_lp,exceptions,34
badile_mtc_lp,hold_slack_ns,0.112837
badile_mtc_lp,max_delays_ns,78.695
badile_mtc_lp,period_ns,8.695
badile_mtc_lp,power_mw,34.577
badile_mtc_lp,setup_slack_ns,1.25845
badile_mtc_lp,synth_cells,39281
badile_mtc_lp,timed_endpoints,54416
badile_mtc_lp,wire_length_um,4.51764e+06
badile_mtc_sp,bench_ktags_per_s,1833
badile_mtc_sp,cell_area_um2,1.28692e+06
badile_mtc_sp,core_area_um2,3.84307e+06
badile_mtc_sp,die_area_um2,3.93129e+06
badile_mtc_sp,die_aspect,1.19771
badile_mtc_sp,excepted_endpoints,1098
badile_mtc_sp,exceptions,34
badile_mtc_sp,hold_slack_ns,0.118504
badile_mtc_sp,max_delays_ns,78.695
badile_mtc_sp,period_ns,8.695
badile_mtc_sp,power_mw,34.5134
badile_mtc_sp,setup_slack_ns,1.16806
badile_mtc_sp,synth_cells,39281
badile_mtc_sp,timed_endpoints,54416
badile_mtc_sp,wire_length_um,4.47185e+06
