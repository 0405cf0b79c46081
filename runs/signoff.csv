name,figure,value
uqm,bench_data_share_permille,999
uqm,bench_dbru_latency_cycles,5
uqm,bench_dequeue_permille,1000
uqm,bench_enqueue_permille,1000
uqm,bench_first_word_latency_cycles,8
uqm,bench_read_permille,1001
uqm,bench_resume_first_word_latency_cycles,8
uqm,bench_short65_beats1_data_share_permille,702
uqm,bench_short65_beats1_dequeue_permille,937
uqm,bench_short65_beats1_enqueue_alone_permille,500
uqm,bench_short65_beats1_enqueue_permille,484
uqm,bench_short65_beats1_read_permille,468
uqm,bench_short65_beats2_data_share_permille,1000
uqm,bench_short65_beats2_dequeue_permille,1000
uqm,bench_short65_beats2_enqueue_alone_permille,1000
uqm,bench_short65_beats2_enqueue_permille,999
uqm,bench_short65_beats2_read_permille,796
uqm,bench_short65_beats3_data_share_permille,992
uqm,bench_short65_beats3_dequeue_permille,1000
uqm,bench_short65_beats3_enqueue_alone_permille,1000
uqm,bench_short65_beats3_enqueue_permille,1000
uqm,bench_short65_beats3_read_permille,861
uqm,bench_short65_beats4_data_share_permille,994
uqm,bench_short65_beats4_dequeue_permille,1000
uqm,bench_short65_beats4_enqueue_alone_permille,1000
uqm,bench_short65_beats4_enqueue_permille,1000
uqm,bench_short65_beats4_read_permille,889
uqm,bench_short65_data_share_permille,997
uqm,bench_short65_dequeue_permille,1000
uqm,bench_short65_enqueue_alone_permille,1000
uqm,bench_short65_enqueue_permille,1000
uqm,bench_short65_read_permille,1047
uqm,cell_area_um2,1.25276e+06
uqm,core_area_um2,5.40725e+06
uqm,die_area_um2,5.51544e+06
uqm,excepted_endpoints,17348
uqm,exceptions,13
uqm,hold_slack_ns,0.098215
uqm,max_delays_ns,8
uqm,period_ns,8.333
uqm,power_mw,111.237
uqm,setup_slack_ns,0.194133
uqm,synth_cells,63706
uqm,timed_endpoints,66276
uqm,wire_length_um,6.9368e+06
