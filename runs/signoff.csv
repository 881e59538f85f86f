name,figure,value
isaba_xcs,bench_commit_cycles,608
isaba_xcs,bench_reload_us,383.8
isaba_xcs,bench_request_cycles,33
isaba_xcs,cell_area_um2,477864
isaba_xcs,core_area_um2,3.32334e+06
isaba_xcs,die_area_um2,3.37176e+06
isaba_xcs,excepted_endpoints,7868
isaba_xcs,exceptions,28
isaba_xcs,hold_slack_ns,0.101514
isaba_xcs,max_delays_ns,7.2
isaba_xcs,period_ns,7.2727
isaba_xcs,power_mw,34.3849
isaba_xcs,setup_slack_ns,0.92907
isaba_xcs,synth_cells,14002
isaba_xcs,timed_endpoints,28657
isaba_xcs,wire_length_um,2.0215e+06
isaba_xcs-155,bench_commit_cycles,627
isaba_xcs-155,bench_reload_us,383.8
isaba_xcs-155,bench_request_cycles,33
isaba_xcs-155,cell_area_um2,487059
isaba_xcs-155,core_area_um2,3.32334e+06
isaba_xcs-155,die_area_um2,3.37176e+06
isaba_xcs-155,excepted_endpoints,7868
isaba_xcs-155,exceptions,28
isaba_xcs-155,hold_slack_ns,0.088821
isaba_xcs-155,max_delays_ns,6.4
isaba_xcs-155,period_ns,6.43
isaba_xcs-155,power_mw,36.7183
isaba_xcs-155,setup_slack_ns,0.441315
isaba_xcs-155,synth_cells,13979
isaba_xcs-155,timed_endpoints,28657
isaba_xcs-155,wire_length_um,1.99824e+06
isaba_xcs-compact,bench_commit_cycles,627
isaba_xcs-compact,bench_reload_us,383.8
isaba_xcs-compact,bench_request_cycles,33
isaba_xcs-compact,cell_area_um2,461300
isaba_xcs-compact,core_area_um2,2.96244e+06
isaba_xcs-compact,die_area_um2,3.00888e+06
isaba_xcs-compact,excepted_endpoints,7878
isaba_xcs-compact,exceptions,28
isaba_xcs-compact,hold_slack_ns,0.086394
isaba_xcs-compact,max_delays_ns,7.2
isaba_xcs-compact,period_ns,7.2727
isaba_xcs-compact,power_mw,10.6796
isaba_xcs-compact,setup_slack_ns,0.743515
isaba_xcs-compact,synth_cells,13791
isaba_xcs-compact,timed_endpoints,27405
isaba_xcs-compact,wire_length_um,1.67835e+06
isaba_xcs-compact-metal,bench_commit_cycles,627
isaba_xcs-compact-metal,bench_reload_us,383.8
isaba_xcs-compact-metal,bench_request_cycles,33
isaba_xcs-compact-metal,cell_area_um2,461300
isaba_xcs-compact-metal,core_area_um2,2.96244e+06
isaba_xcs-compact-metal,die_area_um2,3.00888e+06
isaba_xcs-compact-metal,excepted_endpoints,7888
isaba_xcs-compact-metal,exceptions,28
isaba_xcs-compact-metal,hold_slack_ns,0.077741
isaba_xcs-compact-metal,max_delays_ns,7.2
isaba_xcs-compact-metal,period_ns,7.2727
isaba_xcs-compact-metal,power_mw,10.714
isaba_xcs-compact-metal,setup_slack_ns,0.7434
isaba_xcs-compact-metal,synth_cells,13779
isaba_xcs-compact-metal,timed_endpoints,27415
isaba_xcs-compact-metal,wire_length_um,1.6828e+06
isaba_xcs-eco,bench_commit_cycles,608
isaba_xcs-eco,bench_reload_us,383.8
isaba_xcs-eco,bench_request_cycles,33
isaba_xcs-eco,cell_area_um2,478087
isaba_xcs-eco,core_area_um2,3.32334e+06
isaba_xcs-eco,die_area_um2,3.37176e+06
isaba_xcs-eco,excepted_endpoints,7868
isaba_xcs-eco,exceptions,28
isaba_xcs-eco,hold_slack_ns,0.081515
isaba_xcs-eco,max_delays_ns,7.2
isaba_xcs-eco,period_ns,7.2727
isaba_xcs-eco,power_mw,34.3929
isaba_xcs-eco,setup_slack_ns,0.95923
isaba_xcs-eco,synth_cells,22848
isaba_xcs-eco,timed_endpoints,28657
isaba_xcs-eco,wire_length_um,2.02239e+06
isaba_xcs-fix,bench_commit_cycles,627
isaba_xcs-fix,bench_reload_us,383.8
isaba_xcs-fix,bench_request_cycles,33
isaba_xcs-fix,cell_area_um2,478459
isaba_xcs-fix,core_area_um2,3.32334e+06
isaba_xcs-fix,die_area_um2,3.37176e+06
isaba_xcs-fix,excepted_endpoints,7868
isaba_xcs-fix,exceptions,28
isaba_xcs-fix,hold_slack_ns,0.081338
isaba_xcs-fix,max_delays_ns,7.2
isaba_xcs-fix,period_ns,7.2727
isaba_xcs-fix,power_mw,34.4067
isaba_xcs-fix,setup_slack_ns,0.95901
isaba_xcs-fix,synth_cells,13996
isaba_xcs-fix,timed_endpoints,28657
isaba_xcs-fix,wire_length_um,2.03166e+06
isaba_xcs-hold-base,bench_commit_cycles,608
isaba_xcs-hold-base,bench_reload_us,383.8
isaba_xcs-hold-base,bench_request_cycles,33
isaba_xcs-hold-base,cell_area_um2,479700
isaba_xcs-hold-base,core_area_um2,3.32334e+06
isaba_xcs-hold-base,die_area_um2,3.37176e+06
isaba_xcs-hold-base,excepted_endpoints,7616
isaba_xcs-hold-base,exceptions,28
isaba_xcs-hold-base,hold_slack_ns,0.081844
isaba_xcs-hold-base,max_delays_ns,7.2
isaba_xcs-hold-base,period_ns,7.2727
isaba_xcs-hold-base,power_mw,34.4321
isaba_xcs-hold-base,setup_slack_ns,0.959672
isaba_xcs-hold-base,synth_cells,14032
isaba_xcs-hold-base,timed_endpoints,28431
isaba_xcs-hold-base,wire_length_um,2.02363e+06
isaba_xcs-hold-compact,bench_commit_cycles,627
isaba_xcs-hold-compact,bench_reload_us,383.8
isaba_xcs-hold-compact,bench_request_cycles,33
isaba_xcs-hold-compact,cell_area_um2,462977
isaba_xcs-hold-compact,core_area_um2,2.96244e+06
isaba_xcs-hold-compact,die_area_um2,3.00888e+06
isaba_xcs-hold-compact,excepted_endpoints,7626
isaba_xcs-hold-compact,exceptions,28
isaba_xcs-hold-compact,hold_slack_ns,0.086382
isaba_xcs-hold-compact,max_delays_ns,7.2
isaba_xcs-hold-compact,period_ns,7.2727
isaba_xcs-hold-compact,power_mw,10.7498
isaba_xcs-hold-compact,setup_slack_ns,0.743035
isaba_xcs-hold-compact,synth_cells,13897
isaba_xcs-hold-compact,timed_endpoints,27179
isaba_xcs-hold-compact,wire_length_um,1.68147e+06
isaba_xcs-hold-compact-metal,bench_commit_cycles,627
isaba_xcs-hold-compact-metal,bench_reload_us,383.8
isaba_xcs-hold-compact-metal,bench_request_cycles,33
isaba_xcs-hold-compact-metal,cell_area_um2,462977
isaba_xcs-hold-compact-metal,core_area_um2,2.96244e+06
isaba_xcs-hold-compact-metal,die_area_um2,3.00888e+06
isaba_xcs-hold-compact-metal,excepted_endpoints,7636
isaba_xcs-hold-compact-metal,exceptions,28
isaba_xcs-hold-compact-metal,hold_slack_ns,0.077741
isaba_xcs-hold-compact-metal,max_delays_ns,7.2
isaba_xcs-hold-compact-metal,period_ns,7.2727
isaba_xcs-hold-compact-metal,power_mw,10.7842
isaba_xcs-hold-compact-metal,setup_slack_ns,0.742926
isaba_xcs-hold-compact-metal,synth_cells,13836
isaba_xcs-hold-compact-metal,timed_endpoints,27189
isaba_xcs-hold-compact-metal,wire_length_um,1.68593e+06
isaba_xcs-hold-fix,bench_commit_cycles,627
isaba_xcs-hold-fix,bench_reload_us,383.8
isaba_xcs-hold-fix,bench_request_cycles,33
isaba_xcs-hold-fix,cell_area_um2,480081
isaba_xcs-hold-fix,core_area_um2,3.32334e+06
isaba_xcs-hold-fix,die_area_um2,3.37176e+06
isaba_xcs-hold-fix,excepted_endpoints,7616
isaba_xcs-hold-fix,exceptions,28
isaba_xcs-hold-fix,hold_slack_ns,0.081388
isaba_xcs-hold-fix,max_delays_ns,7.2
isaba_xcs-hold-fix,period_ns,7.2727
isaba_xcs-hold-fix,power_mw,34.4498
isaba_xcs-hold-fix,setup_slack_ns,0.959131
isaba_xcs-hold-fix,synth_cells,14033
isaba_xcs-hold-fix,timed_endpoints,28431
isaba_xcs-hold-fix,wire_length_um,2.0327e+06
isaba_xcs-hold-grade,bench_commit_cycles,627
isaba_xcs-hold-grade,bench_reload_us,383.8
isaba_xcs-hold-grade,bench_request_cycles,33
isaba_xcs-hold-grade,cell_area_um2,488707
isaba_xcs-hold-grade,core_area_um2,3.32334e+06
isaba_xcs-hold-grade,die_area_um2,3.37176e+06
isaba_xcs-hold-grade,excepted_endpoints,7616
isaba_xcs-hold-grade,exceptions,28
isaba_xcs-hold-grade,hold_slack_ns,0.088821
isaba_xcs-hold-grade,max_delays_ns,6.4
isaba_xcs-hold-grade,period_ns,6.43
isaba_xcs-hold-grade,power_mw,36.7693
isaba_xcs-hold-grade,setup_slack_ns,0.441315
isaba_xcs-hold-grade,synth_cells,13994
isaba_xcs-hold-grade,timed_endpoints,28431
isaba_xcs-hold-grade,wire_length_um,1.99999e+06
isaba_xcs-hold-lp,bench_commit_cycles,627
isaba_xcs-hold-lp,bench_reload_us,383.8
isaba_xcs-hold-lp,bench_request_cycles,33
isaba_xcs-hold-lp,cell_area_um2,487074
isaba_xcs-hold-lp,core_area_um2,3.32334e+06
isaba_xcs-hold-lp,die_area_um2,3.37176e+06
isaba_xcs-hold-lp,excepted_endpoints,7616
isaba_xcs-hold-lp,exceptions,28
isaba_xcs-hold-lp,hold_slack_ns,0.081968
isaba_xcs-hold-lp,max_delays_ns,7.2
isaba_xcs-hold-lp,period_ns,7.2727
isaba_xcs-hold-lp,power_mw,11.3678
isaba_xcs-hold-lp,setup_slack_ns,0.846478
isaba_xcs-hold-lp,synth_cells,14075
isaba_xcs-hold-lp,timed_endpoints,28523
isaba_xcs-hold-lp,wire_length_um,1.99623e+06
isaba_xcs-hold-metal,bench_commit_cycles,627
isaba_xcs-hold-metal,bench_reload_us,383.8
isaba_xcs-hold-metal,bench_request_cycles,33
isaba_xcs-hold-metal,cell_area_um2,502888
isaba_xcs-hold-metal,core_area_um2,3.32334e+06
isaba_xcs-hold-metal,die_area_um2,3.37176e+06
isaba_xcs-hold-metal,excepted_endpoints,7618
isaba_xcs-hold-metal,exceptions,28
isaba_xcs-hold-metal,hold_slack_ns,0.100366
isaba_xcs-hold-metal,max_delays_ns,7.2
isaba_xcs-hold-metal,period_ns,7.2727
isaba_xcs-hold-metal,power_mw,11.6115
isaba_xcs-hold-metal,setup_slack_ns,0.87867
isaba_xcs-hold-metal,synth_cells,14059
isaba_xcs-hold-metal,timed_endpoints,28527
isaba_xcs-hold-metal,wire_length_um,2.03458e+06
isaba_xcs-hold-spare,bench_commit_cycles,627
isaba_xcs-hold-spare,bench_reload_us,383.8
isaba_xcs-hold-spare,bench_request_cycles,33
isaba_xcs-hold-spare,cell_area_um2,502888
isaba_xcs-hold-spare,core_area_um2,3.32334e+06
isaba_xcs-hold-spare,die_area_um2,3.37176e+06
isaba_xcs-hold-spare,excepted_endpoints,7616
isaba_xcs-hold-spare,exceptions,28
isaba_xcs-hold-spare,hold_slack_ns,0.100366
isaba_xcs-hold-spare,max_delays_ns,7.2
isaba_xcs-hold-spare,period_ns,7.2727
isaba_xcs-hold-spare,power_mw,11.6065
isaba_xcs-hold-spare,setup_slack_ns,0.87867
isaba_xcs-hold-spare,synth_cells,14075
isaba_xcs-hold-spare,timed_endpoints,28523
isaba_xcs-hold-spare,wire_length_um,2.0333e+06
isaba_xcs-lp,bench_commit_cycles,627
isaba_xcs-lp,bench_reload_us,383.8
isaba_xcs-lp,bench_request_cycles,33
isaba_xcs-lp,cell_area_um2,485405
isaba_xcs-lp,core_area_um2,3.32334e+06
isaba_xcs-lp,die_area_um2,3.37176e+06
isaba_xcs-lp,excepted_endpoints,7868
isaba_xcs-lp,exceptions,28
isaba_xcs-lp,hold_slack_ns,0.081448
isaba_xcs-lp,max_delays_ns,7.2
isaba_xcs-lp,period_ns,7.2727
isaba_xcs-lp,power_mw,11.3224
isaba_xcs-lp,setup_slack_ns,0.846481
isaba_xcs-lp,synth_cells,14461
isaba_xcs-lp,timed_endpoints,28749
isaba_xcs-lp,wire_length_um,1.99443e+06
isaba_xcs-metal,bench_commit_cycles,627
isaba_xcs-metal,bench_reload_us,383.8
isaba_xcs-metal,bench_request_cycles,33
isaba_xcs-metal,cell_area_um2,501221
isaba_xcs-metal,core_area_um2,3.32334e+06
isaba_xcs-metal,die_area_um2,3.37176e+06
isaba_xcs-metal,excepted_endpoints,7870
isaba_xcs-metal,exceptions,28
isaba_xcs-metal,hold_slack_ns,0.10035
isaba_xcs-metal,max_delays_ns,7.2
isaba_xcs-metal,period_ns,7.2727
isaba_xcs-metal,power_mw,11.565
isaba_xcs-metal,setup_slack_ns,0.878673
isaba_xcs-metal,synth_cells,14470
isaba_xcs-metal,timed_endpoints,28753
isaba_xcs-metal,wire_length_um,2.03194e+06
isaba_xcs-spare,bench_commit_cycles,627
isaba_xcs-spare,bench_reload_us,383.8
isaba_xcs-spare,bench_request_cycles,33
isaba_xcs-spare,cell_area_um2,501221
isaba_xcs-spare,core_area_um2,3.32334e+06
isaba_xcs-spare,die_area_um2,3.37176e+06
isaba_xcs-spare,excepted_endpoints,7868
isaba_xcs-spare,exceptions,28
isaba_xcs-spare,hold_slack_ns,0.10035
isaba_xcs-spare,max_delays_ns,7.2
isaba_xcs-spare,period_ns,7.2727
isaba_xcs-spare,power_mw,11.56
isaba_xcs-spare,setup_slack_ns,0.878673
isaba_xcs-spare,synth_cells,14461
isaba_xcs-spare,timed_endpoints,28749
isaba_xcs-spare,wire_length_um,2.03066e+06
