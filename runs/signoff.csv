name,figure,value
uqm,bench_data_share_permille,999
uqm,bench_dbru_latency_cycles,5
uqm,bench_dequeue_permille,1000
uqm,bench_enqueue_permille,1000
uqm,bench_first_word_latency_cycles,8
uqm,bench_five_byte_alone_data_frames,20
uqm,bench_five_byte_alone_underrun_frames,160
uqm,bench_five_byte_data_frames,98
uqm,bench_five_byte_ten_bytes,50
uqm,bench_five_byte_ten_carrying_grants,5
uqm,bench_five_byte_ten_committed_after,0
uqm,bench_five_byte_underrun_frames,204
uqm,bench_read_permille,1001
uqm,bench_resume_first_word_latency_cycles,8
uqm,bench_short65_beats1_data_share_alone_permille,750
uqm,bench_short65_beats1_data_share_permille,750
uqm,bench_short65_beats1_dequeue_alone_permille,984
uqm,bench_short65_beats1_dequeue_permille,985
uqm,bench_short65_beats1_enqueue_alone_permille,1000
uqm,bench_short65_beats1_enqueue_permille,485
uqm,bench_short65_beats1_read_alone_permille,500
uqm,bench_short65_beats1_read_permille,500
uqm,bench_short65_beats2_data_share_alone_permille,998
uqm,bench_short65_beats2_data_share_permille,1000
uqm,bench_short65_beats2_dequeue_alone_permille,1000
uqm,bench_short65_beats2_dequeue_permille,1000
uqm,bench_short65_beats2_enqueue_alone_permille,1000
uqm,bench_short65_beats2_enqueue_permille,1000
uqm,bench_short65_beats2_read_alone_permille,800
uqm,bench_short65_beats2_read_permille,796
uqm,bench_short65_beats3_data_share_alone_permille,993
uqm,bench_short65_beats3_data_share_permille,992
uqm,bench_short65_beats3_dequeue_alone_permille,1000
uqm,bench_short65_beats3_dequeue_permille,1000
uqm,bench_short65_beats3_enqueue_alone_permille,1000
uqm,bench_short65_beats3_enqueue_permille,1000
uqm,bench_short65_beats3_read_alone_permille,856
uqm,bench_short65_beats3_read_permille,861
uqm,bench_short65_beats4_data_share_alone_permille,1000
uqm,bench_short65_beats4_data_share_permille,1000
uqm,bench_short65_beats4_dequeue_alone_permille,1000
uqm,bench_short65_beats4_dequeue_permille,1000
uqm,bench_short65_beats4_enqueue_alone_permille,1000
uqm,bench_short65_beats4_enqueue_permille,1000
uqm,bench_short65_beats4_read_alone_permille,881
uqm,bench_short65_beats4_read_permille,892
uqm,bench_short65_bytes20_data_share_alone_permille,696
uqm,bench_short65_bytes20_data_share_permille,696
uqm,bench_short65_bytes20_dequeue_alone_permille,796
uqm,bench_short65_bytes20_dequeue_permille,798
uqm,bench_short65_bytes20_enqueue_alone_permille,1000
uqm,bench_short65_bytes20_enqueue_permille,1000
uqm,bench_short65_bytes20_read_alone_permille,796
uqm,bench_short65_bytes20_read_permille,799
uqm,bench_short65_bytes24_data_share_alone_permille,978
uqm,bench_short65_bytes24_data_share_permille,976
uqm,bench_short65_bytes24_dequeue_alone_permille,987
uqm,bench_short65_bytes24_dequeue_permille,984
uqm,bench_short65_bytes24_enqueue_alone_permille,1000
uqm,bench_short65_bytes24_enqueue_permille,1000
uqm,bench_short65_bytes24_read_alone_permille,975
uqm,bench_short65_bytes24_read_permille,970
uqm,bench_short65_bytes28_data_share_alone_permille,998
uqm,bench_short65_bytes28_data_share_permille,999
uqm,bench_short65_bytes28_dequeue_alone_permille,1000
uqm,bench_short65_bytes28_dequeue_permille,1000
uqm,bench_short65_bytes28_enqueue_alone_permille,1000
uqm,bench_short65_bytes28_enqueue_permille,1000
uqm,bench_short65_bytes28_read_alone_permille,893
uqm,bench_short65_bytes28_read_permille,892
uqm,bench_short65_data_share_alone_permille,999
uqm,bench_short65_data_share_permille,999
uqm,bench_short65_dequeue_alone_permille,1000
uqm,bench_short65_dequeue_permille,1000
uqm,bench_short65_enqueue_alone_permille,1000
uqm,bench_short65_enqueue_permille,1000
uqm,bench_short65_read_alone_permille,1053
uqm,bench_short65_read_permille,1054
uqm,bench_threshold_overshoot_bytes,111
uqm,cell_area_um2,1.25137e+06
uqm,core_area_um2,5.40725e+06
uqm,die_area_um2,5.51544e+06
uqm,excepted_endpoints,19793
uqm,exceptions,13
uqm,hold_slack_ns,0.103747
uqm,max_delays_ns,8
uqm,period_ns,8.333
uqm,power_mw,109.369
uqm,setup_slack_ns,0.325267
uqm,synth_cells,63513
uqm,timed_endpoints,67542
uqm,wire_length_um,7.07403e+06
