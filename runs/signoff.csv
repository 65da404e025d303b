name,figure,value
tawny_mxe,bench_candidate_cycles,11.81
tawny_mxe,bench_candidate_full_cycles,14.22
tawny_mxe,bench_candidate_idle_cycles,11.33
tawny_mxe,bench_candidate_spread_cycles,12.15
tawny_mxe,bench_fill_candidate_cycles,16.55
tawny_mxe,bench_fill_full_cycles,18.9
tawny_mxe,bench_fill_idle_cycles,14.72
tawny_mxe,bench_latency_cycles,12.56
tawny_mxe,bench_replay_stall_cycles,197
tawny_mxe,cell_area_um2,12341.4
tawny_mxe,core_area_um2,37162.6
tawny_mxe,die_area_um2,38017.2
tawny_mxe,excepted_endpoints,500
tawny_mxe,exceptions,19
tawny_mxe,hold_slack_ns,0.010112
tawny_mxe,max_delays_ns,0.88
tawny_mxe,period_ns,0.8889
tawny_mxe,power_mw,95.6771
tawny_mxe,setup_slack_ns,0.005841
tawny_mxe,synth_cells,79713
tawny_mxe,timed_endpoints,46393
tawny_mxe,wire_length_um,698633
tawny_mxe_eco1,bench_candidate_cycles,11.7
tawny_mxe_eco1,bench_fill_candidate_cycles,16.52
tawny_mxe_eco1,bench_latency_cycles,12.41
tawny_mxe_eco1,bench_replay_stall_cycles,206
tawny_mxe_eco1,cell_area_um2,12199.2
tawny_mxe_eco1,core_area_um2,37162.6
tawny_mxe_eco1,die_area_um2,38017.2
tawny_mxe_eco1,excepted_endpoints,504
tawny_mxe_eco1,exceptions,20
tawny_mxe_eco1,hold_slack_ns,0.001287
tawny_mxe_eco1,max_delays_ns,0.88
tawny_mxe_eco1,period_ns,0.8889
tawny_mxe_eco1,power_mw,93.7644
tawny_mxe_eco1,setup_slack_ns,0.006613
tawny_mxe_eco1,synth_cells,78762
tawny_mxe_eco1,timed_endpoints,46904
tawny_mxe_eco1,wire_length_um,704210
