name,figure,value
smrf-base,bench_alu_issue_pct,71.8
smrf-base,bench_cycles,5998
smrf-base,bench_idle_end_ns,3608.56
smrf-base,bench_idle_start_ns,3562.86
smrf-base,bench_load_end_ns,2570.4
smrf-base,bench_load_start_ns,1428
smrf-base,bench_sfu_issue_pct,99.8
smrf-base,cell_area_um2,2394.02
smrf-base,core_area_um2,381504
smrf-base,die_area_um2,381884
smrf-base,excepted_endpoints,1890
smrf-base,exceptions,14
smrf-base,hold_slack_ns,0.000994
smrf-base,max_delays_ns,10.714
smrf-base,period_ns,0.714
smrf-base,power_mw,692.26
smrf-base,setup_slack_ns,-0.018888
smrf-base,synth_cells,4687
smrf-base,timed_endpoints,24406
smrf-base,wire_length_um,374079
smrf-final,bench_alu_issue_pct,71.8
smrf-final,bench_cycles,5998
smrf-final,bench_idle_end_ns,3608.56
smrf-final,bench_idle_start_ns,3562.86
smrf-final,bench_load_end_ns,2570.4
smrf-final,bench_load_start_ns,1428
smrf-final,bench_sfu_issue_pct,99.8
smrf-final,cell_area_um2,2658.42
smrf-final,core_area_um2,381504
smrf-final,die_area_um2,381884
smrf-final,excepted_endpoints,1890
smrf-final,exceptions,14
smrf-final,hold_slack_ns,0.001917
smrf-final,max_delays_ns,10.714
smrf-final,period_ns,0.714
smrf-final,power_mw,706.999
smrf-final,setup_slack_ns,-0.046289
smrf-final,synth_cells,4726
smrf-final,timed_endpoints,24412
smrf-final,wire_length_um,382314
smrf_quad-base,bench_alu_issue_pct,71.8
smrf_quad-base,bench_cycles,5998
smrf_quad-base,bench_idle_end_ns,3608.56
smrf_quad-base,bench_idle_start_ns,3562.86
smrf_quad-base,bench_load_end_ns,2570.4
smrf_quad-base,bench_load_start_ns,1428
smrf_quad-base,bench_sfu_issue_pct,99.8
smrf_quad-base,cell_area_um2,17479.1
smrf_quad-base,core_area_um2,77929.1
smrf_quad-base,die_area_um2,77929.1
smrf_quad-base,excepted_endpoints,16
smrf_quad-base,exceptions,4
smrf_quad-base,hold_slack_ns,0.009522
smrf_quad-base,period_ns,0.714
smrf_quad-base,power_mw,132.329
smrf_quad-base,setup_slack_ns,0.001196
smrf_quad-base,synth_cells,82023
smrf_quad-base,timed_endpoints,86238
smrf_quad-base,wire_length_um,1.4624e+06
smrf_quad-final,bench_alu_issue_pct,71.8
smrf_quad-final,bench_cycles,5998
smrf_quad-final,bench_idle_end_ns,3608.56
smrf_quad-final,bench_idle_start_ns,3562.86
smrf_quad-final,bench_load_end_ns,2570.4
smrf_quad-final,bench_load_start_ns,1428
smrf_quad-final,bench_sfu_issue_pct,99.8
smrf_quad-final,cell_area_um2,18543.3
smrf_quad-final,core_area_um2,77929.1
smrf_quad-final,die_area_um2,77929.1
smrf_quad-final,excepted_endpoints,16
smrf_quad-final,exceptions,4
smrf_quad-final,hold_slack_ns,0.008085
smrf_quad-final,period_ns,0.714
smrf_quad-final,power_mw,135.829
smrf_quad-final,setup_slack_ns,0.002284
smrf_quad-final,synth_cells,89301
smrf_quad-final,timed_endpoints,95042
smrf_quad-final,wire_length_um,1.49185e+06
smrf_sfu-base,bench_alu_issue_pct,71.8
smrf_sfu-base,bench_cycles,5998
smrf_sfu-base,bench_idle_end_ns,3608.56
smrf_sfu-base,bench_idle_start_ns,3562.86
smrf_sfu-base,bench_load_end_ns,2570.4
smrf_sfu-base,bench_load_start_ns,1428
smrf_sfu-base,bench_sfu_issue_pct,99.8
smrf_sfu-base,cell_area_um2,5065.88
smrf_sfu-base,core_area_um2,19691.4
smrf_sfu-base,die_area_um2,19717.8
smrf_sfu-base,excepted_endpoints,8
smrf_sfu-base,exceptions,4
smrf_sfu-base,hold_slack_ns,0.008859
smrf_sfu-base,period_ns,0.714
smrf_sfu-base,power_mw,152.268
smrf_sfu-base,setup_slack_ns,0.004375
smrf_sfu-base,synth_cells,21091
smrf_sfu-base,timed_endpoints,33144
smrf_sfu-base,wire_length_um,504727
smrf_sfu-final,bench_alu_issue_pct,71.8
smrf_sfu-final,bench_cycles,5998
smrf_sfu-final,bench_idle_end_ns,3608.56
smrf_sfu-final,bench_idle_start_ns,3562.86
smrf_sfu-final,bench_load_end_ns,2570.4
smrf_sfu-final,bench_load_start_ns,1428
smrf_sfu-final,bench_sfu_issue_pct,99.8
smrf_sfu-final,cell_area_um2,5065.88
smrf_sfu-final,core_area_um2,19691.4
smrf_sfu-final,die_area_um2,19717.8
smrf_sfu-final,excepted_endpoints,8
smrf_sfu-final,exceptions,4
smrf_sfu-final,hold_slack_ns,0.008859
smrf_sfu-final,period_ns,0.714
smrf_sfu-final,power_mw,152.268
smrf_sfu-final,setup_slack_ns,0.004375
smrf_sfu-final,synth_cells,21091
smrf_sfu-final,timed_endpoints,33144
smrf_sfu-final,wire_length_um,504727
