name,figure,value
rif_port,bench_header_rate_pct,100
rif_port,bench_rule_latency_max,7
rif_port,bench_verdict_latency_max,7
rif_port,bench_workload_end_ns,12458
rif_port,bench_workload_start_ns,4458
rif_port,cell_area_um2,2362.83
rif_port,core_area_um2,14987.3
rif_port,die_area_um2,14987.3
rif_port,excepted_endpoints,4
rif_port,exceptions,6
rif_port,hold_slack_ns,0.006956
rif_port,period_ns,1
rif_port,power_mw,16.3679
rif_port,setup_slack_ns,0.086821
rif_port,synth_cells,10444
rif_port,timed_endpoints,21919
rif_port,wire_length_um,143495
wagga_rif,bench_header_rate_pct,100
wagga_rif,bench_rule_latency_max,7
wagga_rif,bench_verdict_latency_max,7
wagga_rif,bench_workload_end_ns,12458
wagga_rif,bench_workload_start_ns,4458
wagga_rif,cell_area_um2,7063.03
wagga_rif,core_area_um2,149005
wagga_rif,die_area_um2,150958
wagga_rif,excepted_endpoints,484
wagga_rif,exceptions,21
wagga_rif,hold_slack_ns,0.002687
wagga_rif,max_delays_ns,1
wagga_rif,period_ns,1
wagga_rif,power_mw,139.77
wagga_rif,setup_slack_ns,0.085662
wagga_rif,synth_cells,34545
wagga_rif,timed_endpoints,51184
wagga_rif,wire_length_um,486131
