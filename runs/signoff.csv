name,figure,value
rif_port,bench_header_rate_pct,100
rif_port,bench_rule_latency_max,7
rif_port,bench_verdict_latency_max,7
rif_port,bench_workload_end_ns,12432
rif_port,bench_workload_start_ns,4432
rif_port,cell_area_um2,2419.46
rif_port,core_area_um2,15337.3
rif_port,die_area_um2,15337.3
rif_port,excepted_endpoints,4
rif_port,exceptions,6
rif_port,hold_slack_ns,0.007892
rif_port,period_ns,1
rif_port,power_mw,15.5695
rif_port,setup_slack_ns,0.088092
rif_port,synth_cells,10444
rif_port,timed_endpoints,21919
rif_port,wire_length_um,143100
