name,figure,value
rif_port,bench_header_rate_pct,100
rif_port,bench_rule_latency_max,7
rif_port,bench_verdict_latency_max,7
rif_port,bench_workload_end_ns,12458
rif_port,bench_workload_start_ns,4458
rif_port,cell_area_um2,2346.14
rif_port,core_area_um2,14832.9
rif_port,die_area_um2,14832.9
rif_port,excepted_endpoints,4029
rif_port,exceptions,10
rif_port,hold_slack_ns,0.005828
rif_port,max_delays_ns,11.7
rif_port,period_ns,1
rif_port,power_mw,16.2336
rif_port,setup_slack_ns,0.098907
rif_port,synth_cells,10534
rif_port,timed_endpoints,34889
rif_port,wire_length_um,140785
rif_port_1200,bench_header_rate_pct,100
rif_port_1200,bench_rule_latency_max,7
rif_port_1200,bench_verdict_latency_max,7
rif_port_1200,bench_workload_end_ns,11063
rif_port_1200,bench_workload_start_ns,4407
rif_port_1200,cell_area_um2,2346.14
rif_port_1200,core_area_um2,14832.9
rif_port_1200,die_area_um2,14832.9
rif_port_1200,excepted_endpoints,4029
rif_port_1200,exceptions,10
rif_port_1200,hold_slack_ns,0.005828
rif_port_1200,max_delays_ns,11.7
rif_port_1200,period_ns,0.832
rif_port_1200,power_mw,19.2129
rif_port_1200,setup_slack_ns,0.013908
rif_port_1200,synth_cells,10534
rif_port_1200,timed_endpoints,34889
rif_port_1200,wire_length_um,140785
wagga_rif,bench_header_rate_pct,100
wagga_rif,bench_rule_latency_max,7
wagga_rif,bench_verdict_latency_max,7
wagga_rif,bench_workload_end_ns,12458
wagga_rif,bench_workload_start_ns,4458
wagga_rif,cell_area_um2,7164.29
wagga_rif,core_area_um2,148170
wagga_rif,die_area_um2,150114
wagga_rif,excepted_endpoints,11019
wagga_rif,exceptions,29
wagga_rif,hold_slack_ns,0.006354
wagga_rif,max_delays_ns,12.7
wagga_rif,period_ns,1
wagga_rif,power_mw,139.358
wagga_rif,setup_slack_ns,0.139913
wagga_rif,synth_cells,33694
wagga_rif,timed_endpoints,87515
wagga_rif,wire_length_um,476461
wagga_rif_1200,bench_header_rate_pct,100
wagga_rif_1200,bench_rule_latency_max,7
wagga_rif_1200,bench_verdict_latency_max,7
wagga_rif_1200,bench_workload_end_ns,11063
wagga_rif_1200,bench_workload_start_ns,4407
wagga_rif_1200,cell_area_um2,7164.29
wagga_rif_1200,core_area_um2,148170
wagga_rif_1200,die_area_um2,150114
wagga_rif_1200,excepted_endpoints,11019
wagga_rif_1200,exceptions,29
wagga_rif_1200,hold_slack_ns,0.006354
wagga_rif_1200,max_delays_ns,13.532
wagga_rif_1200,period_ns,0.832
wagga_rif_1200,power_mw,164.877
wagga_rif_1200,setup_slack_ns,0.046913
wagga_rif_1200,synth_cells,33694
wagga_rif_1200,timed_endpoints,87515
wagga_rif_1200,wire_length_um,476461
