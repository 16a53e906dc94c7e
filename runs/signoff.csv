name,figure,value
usakos_llr,bench_nak_to_replay_cycles,31
usakos_llr,bench_replay_resume_idle_beats,0
usakos_llr,bench_rx_cycles_per_flit,8
usakos_llr,bench_tx_cycles_per_flit,8
usakos_llr,bench_tx_data_cycles_per_flit,8.999
usakos_llr,cell_area_um2,17296
usakos_llr,core_area_um2,46023
usakos_llr,die_area_um2,47946
usakos_llr,excepted_endpoints,1340
usakos_llr,exceptions,16
usakos_llr,hold_slack_ns,-0.10524
usakos_llr,max_delays_ns,13
usakos_llr,period_ns,1
usakos_llr,power_mw,92.084
usakos_llr,setup_slack_ns,-0.3205
usakos_llr,synth_cells,74248
usakos_llr,timed_endpoints,87297
usakos_llr,wire_length_um,8.7702e+05
