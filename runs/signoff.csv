name,figure,value
xbar_ingress,bench_empty_vc_latency_cycles,12
xbar_ingress,bench_isolation_change_pct,0.05
xbar_ingress,bench_permutation_flits_per_port,1
xbar_ingress,bench_uniform_flits_per_port,0.6227
xbar_ingress,bench_workload_flits_per_port,0.8715
xbar_ingress,cell_area_um2,5704.57
xbar_ingress,core_area_um2,13863.1
xbar_ingress,die_area_um2,14392
xbar_ingress,excepted_endpoints,1624
xbar_ingress,exceptions,9
xbar_ingress,hold_slack_ns,0.00289
xbar_ingress,max_delays_ns,1
xbar_ingress,period_ns,1
xbar_ingress,power_mw,56.4052
xbar_ingress,setup_slack_ns,0.003656
xbar_ingress,synth_cells,38456
xbar_ingress,timed_endpoints,24160
xbar_ingress,wire_length_um,294329
