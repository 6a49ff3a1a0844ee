name,figure,value
cobia_xbar,bench_empty_vc_latency_cycles,12
cobia_xbar,bench_isolation_change_pct,0.05
cobia_xbar,bench_permutation_flits_per_port,1
cobia_xbar,bench_uniform_flits_per_port,0.6227
cobia_xbar,bench_workload_flits_per_port,0.8715
cobia_xbar,cell_area_um2,2468.23
cobia_xbar,core_area_um2,118076
cobia_xbar,die_area_um2,119606
cobia_xbar,excepted_endpoints,8
cobia_xbar,exceptions,3
cobia_xbar,hold_slack_ns,0.004289
cobia_xbar,max_delays_ns,1
cobia_xbar,period_ns,1
cobia_xbar,power_mw,266.774
cobia_xbar,setup_slack_ns,0.062052
cobia_xbar,synth_cells,6178
cobia_xbar,timed_endpoints,22502
cobia_xbar,wire_length_um,415334
xbar_ingress,bench_empty_vc_latency_cycles,12
xbar_ingress,bench_isolation_change_pct,0.05
xbar_ingress,bench_permutation_flits_per_port,1
xbar_ingress,bench_uniform_all_vcs_flits_per_port,0.8656
xbar_ingress,bench_uniform_flits_per_port,0.6227
xbar_ingress,bench_workload_flits_per_port,0.8715
xbar_ingress,cell_area_um2,6602.67
xbar_ingress,core_area_um2,15545.3
xbar_ingress,die_area_um2,16101
xbar_ingress,excepted_endpoints,1752
xbar_ingress,exceptions,9
xbar_ingress,hold_slack_ns,0.00558
xbar_ingress,max_delays_ns,1
xbar_ingress,period_ns,1
xbar_ingress,power_mw,58.8151
xbar_ingress,setup_slack_ns,0.005911
xbar_ingress,synth_cells,43795
xbar_ingress,timed_endpoints,27148
xbar_ingress,wire_length_um,350600
xbar_switch,bench_empty_vc_latency_cycles,12
xbar_switch,bench_isolation_change_pct,0.05
xbar_switch,bench_permutation_flits_per_port,1
xbar_switch,bench_uniform_flits_per_port,0.6227
xbar_switch,bench_workload_flits_per_port,0.8715
xbar_switch,cell_area_um2,6692.66
xbar_switch,core_area_um2,11675.7
xbar_switch,die_area_um2,12151.3
xbar_switch,excepted_endpoints,728
xbar_switch,exceptions,9
xbar_switch,hold_slack_ns,0.005523
xbar_switch,max_delays_ns,1
xbar_switch,period_ns,1
xbar_switch,power_mw,27.4874
xbar_switch,setup_slack_ns,0.012114
xbar_switch,synth_cells,37265
xbar_switch,timed_endpoints,26530
xbar_switch,wire_length_um,573771
