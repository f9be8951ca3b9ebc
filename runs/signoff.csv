name,figure,value
teb_bridge,bench_credit_request_wait_cycles,4614
teb_bridge,bench_dead_peer_frames,31
teb_bridge,bench_idle_peer_send_latency_cycles,29
teb_bridge,bench_ingress_beats_permille,743
teb_bridge,bench_nak_to_replay_mac_cycles,14
teb_bridge,bench_one_peer_ingress_beats_permille,398
teb_bridge,bench_one_peer_line_rate_permille,550
teb_bridge,bench_rtt_max_cycles,355
teb_bridge,bench_rtt_min_cycles,354
teb_bridge,bench_rx_line_rate_permille,1000
teb_bridge,bench_rx_offered_permille,1000
teb_bridge,bench_tx_line_rate_permille,1000
teb_bridge,cell_area_um2,19313.1
teb_bridge,core_area_um2,51900.1
teb_bridge,die_area_um2,51900.1
teb_bridge,excepted_endpoints,604
teb_bridge,exceptions,10
teb_bridge,hold_slack_ns,0.007596
teb_bridge,max_delays_ns,0.888888
teb_bridge,period_ns,0.888888
teb_bridge,power_mw,63.7672
teb_bridge,setup_slack_ns,0.048862
teb_bridge,synth_cells,81941
teb_bridge,timed_endpoints,136585
teb_bridge,wire_length_um,964457
