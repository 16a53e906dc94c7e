name,figure,value
usakos_llr,bench_nak_to_replay_cycles,31
usakos_llr,bench_replay_resume_idle_beats,0
usakos_llr,bench_rx_cycles_per_flit,8
usakos_llr,bench_tx_cycles_per_flit,8
usakos_llr,bench_tx_data_cycles_per_flit,8.999
usakos_llr,cell_area_um2,17893.3
usakos_llr,core_area_um2,46022.9
usakos_llr,die_area_um2,47946
usakos_llr,excepted_endpoints,3826
usakos_llr,exceptions,21
usakos_llr,hold_slack_ns,0.000324
usakos_llr,max_delays_ns,13
usakos_llr,multicycles,10
usakos_llr,period_ns,1
usakos_llr,power_mw,90.502
usakos_llr,setup_slack_ns,0.015844
usakos_llr,synth_cells,75766
usakos_llr,timed_endpoints,89842
usakos_llr,wire_length_um,846033
