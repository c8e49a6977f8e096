name,figure,value
logrunner_rwc,bench_full_event_interval_crossings,15.631
logrunner_rwc,cell_area_um2,951586
logrunner_rwc,core_area_um2,3.72432e+06
logrunner_rwc,die_area_um2,3.75813e+06
logrunner_rwc,excepted_endpoints,508
logrunner_rwc,exceptions,14
logrunner_rwc,hold_slack_ns,0.034699
logrunner_rwc,max_delays_ns,8
logrunner_rwc,period_ns,8.3167
logrunner_rwc,power_mw,64.5774
logrunner_rwc,setup_slack_ns,0.495303
logrunner_rwc,synth_cells,32391
logrunner_rwc,timed_endpoints,42259
logrunner_rwc,wire_length_um,3.82331e+06
logrunner_rwc_1_3,bench_full_event_interval_crossings,15.631
logrunner_rwc_1_3,cell_area_um2,969810
logrunner_rwc_1_3,core_area_um2,3.72432e+06
logrunner_rwc_1_3,die_area_um2,3.75813e+06
logrunner_rwc_1_3,excepted_endpoints,508
logrunner_rwc_1_3,exceptions,14
logrunner_rwc_1_3,hold_slack_ns,0.032523
logrunner_rwc_1_3,max_delays_ns,8
logrunner_rwc_1_3,period_ns,8.3167
logrunner_rwc_1_3,power_mw,65.9268
logrunner_rwc_1_3,setup_slack_ns,0.464778
logrunner_rwc_1_3,synth_cells,32366
logrunner_rwc_1_3,timed_endpoints,42251
logrunner_rwc_1_3,wire_length_um,3.87238e+06
logrunner_rwc_eco,bench_full_event_interval_crossings,15.631
logrunner_rwc_eco,cell_area_um2,953723
logrunner_rwc_eco,core_area_um2,3.72432e+06
logrunner_rwc_eco,die_area_um2,3.75813e+06
logrunner_rwc_eco,excepted_endpoints,508
logrunner_rwc_eco,exceptions,14
logrunner_rwc_eco,hold_slack_ns,0.033175
logrunner_rwc_eco,max_delays_ns,8
logrunner_rwc_eco,period_ns,8.3167
logrunner_rwc_eco,power_mw,64.683
logrunner_rwc_eco,setup_slack_ns,0.410902
logrunner_rwc_eco,synth_cells,32388
logrunner_rwc_eco,timed_endpoints,42259
logrunner_rwc_eco,wire_length_um,3.8699e+06
