name,figure,value
planet_p2p,bench_cycles,10495
planet_p2p,bench_flush_rate_gdesc_per_s,9.712
planet_p2p,bench_flush_tokens,267
planet_p2p,bench_latency_excess_cycles,0
planet_p2p,bench_max_release_latency_cycles,5
planet_p2p,bench_max_unheld_latency_cycles,8
planet_p2p,bench_rate_gdesc_per_s,11.204
planet_p2p,bench_return_excess_cycles,2
planet_p2p,bench_workload_end_ns,4368.3
planet_p2p,bench_workload_start_ns,3511.5
planet_p2p,cell_area_um2,21686.4
planet_p2p,core_area_um2,92752.1
planet_p2p,die_area_um2,95402.2
planet_p2p,excepted_endpoints,788
planet_p2p,exceptions,11
planet_p2p,hold_slack_ns,0.002641
planet_p2p,max_delays_ns,0.714
planet_p2p,period_ns,0.714
planet_p2p,power_mw,426.353
planet_p2p,setup_slack_ns,0.020754
planet_p2p,synth_cells,100041
planet_p2p,timed_endpoints,136083
planet_p2p,wire_length_um,1.75061e+06
planet_p2p_reva1,bench_cycles,10495
planet_p2p_reva1,bench_flush_rate_gdesc_per_s,9.625
planet_p2p_reva1,bench_flush_tokens,281
planet_p2p_reva1,bench_latency_excess_cycles,2
planet_p2p_reva1,bench_max_release_latency_cycles,5
planet_p2p_reva1,bench_max_unheld_latency_cycles,10
planet_p2p_reva1,bench_rate_gdesc_per_s,11.204
planet_p2p_reva1,bench_return_excess_cycles,2
planet_p2p_reva1,bench_workload_end_ns,4368.3
planet_p2p_reva1,bench_workload_start_ns,3511.5
planet_p2p_reva1,cell_area_um2,21165
planet_p2p_reva1,core_area_um2,92752.1
planet_p2p_reva1,die_area_um2,95402.2
planet_p2p_reva1,excepted_endpoints,788
planet_p2p_reva1,exceptions,11
planet_p2p_reva1,hold_slack_ns,0.006247
planet_p2p_reva1,max_delays_ns,0.714
planet_p2p_reva1,period_ns,0.714
planet_p2p_reva1,power_mw,427.071
planet_p2p_reva1,setup_slack_ns,0.021774
planet_p2p_reva1,synth_cells,98645
planet_p2p_reva1,timed_endpoints,129683
planet_p2p_reva1,wire_length_um,1.78602e+06
planet_p2p_revb,bench_cycles,10831
planet_p2p_revb,bench_flush_rate_gdesc_per_s,9.625
planet_p2p_revb,bench_flush_tokens,281
planet_p2p_revb,bench_latency_excess_cycles,2
planet_p2p_revb,bench_max_release_latency_cycles,5
planet_p2p_revb,bench_max_unheld_latency_cycles,10
planet_p2p_revb,bench_rate_gdesc_per_s,11.204
planet_p2p_revb,bench_return_excess_cycles,2
planet_p2p_revb,bench_workload_end_ns,4368.3
planet_p2p_revb,bench_workload_start_ns,3511.5
planet_p2p_revb,cell_area_um2,21775.3
planet_p2p_revb,core_area_um2,92752.1
planet_p2p_revb,die_area_um2,95402.2
planet_p2p_revb,excepted_endpoints,788
planet_p2p_revb,exceptions,11
planet_p2p_revb,hold_slack_ns,0.005671
planet_p2p_revb,max_delays_ns,0.714
planet_p2p_revb,period_ns,0.714
planet_p2p_revb,power_mw,219.16
planet_p2p_revb,setup_slack_ns,0.008791
planet_p2p_revb,synth_cells,104355
planet_p2p_revb,timed_endpoints,133843
planet_p2p_revb,wire_length_um,1.85765e+06
