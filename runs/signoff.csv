name,figure,value
uqm,bench_data_share_permille,999
uqm,bench_dbru_latency_cycles,5
uqm,bench_dequeue_permille,1000
uqm,bench_enqueue_permille,1000
uqm,bench_first_word_latency_cycles,8
uqm,bench_read_permille,1001
uqm,bench_resume_first_word_latency_cycles,8
uqm,bench_short65_data_share_permille,997
uqm,bench_short65_dequeue_permille,1000
uqm,bench_short65_enqueue_permille,1000
uqm,bench_short65_read_permille,1047
