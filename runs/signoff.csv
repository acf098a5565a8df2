name,figure,value
asana_book,bench_idle_end_ns,19308.8
asana_book,bench_idle_start_ns,15582.8
asana_book,bench_latency_cycles,6
asana_book,bench_load_end_ns,15545.5
asana_book,bench_load_start_ns,8095.98
asana_book,bench_recenter_stall_cycles,0
asana_book,bench_update_interval_cycles,2
asana_book,cell_area_um2,6123.21
asana_book,core_area_um2,65047.1
asana_book,die_area_um2,67887.6
asana_book,excepted_endpoints,718
asana_book,exceptions,14
asana_book,hold_slack_ns,0.005046
asana_book,max_delays_ns,1.2412
asana_book,period_ns,1.2412
asana_book,power_mw,92.283
asana_book,setup_slack_ns,0.013693
asana_book,synth_cells,44681
asana_book,timed_endpoints,28754
asana_book,wire_length_um,666788
asana_book_2_0,bench_idle_end_ns,17545.5
asana_book_2_0,bench_idle_start_ns,14161.5
asana_book_2_0,bench_latency_cycles,6
asana_book_2_0,bench_load_end_ns,14127.6
asana_book_2_0,bench_load_start_ns,7361.89
asana_book_2_0,bench_recenter_stall_cycles,0
asana_book_2_0,bench_update_interval_cycles,2
asana_book_2_0,cell_area_um2,6176.23
asana_book_2_0,core_area_um2,65047.1
asana_book_2_0,die_area_um2,67887.6
asana_book_2_0,excepted_endpoints,718
asana_book_2_0,exceptions,14
asana_book_2_0,hold_slack_ns,0.003368
asana_book_2_0,max_delays_ns,1.1284
asana_book_2_0,period_ns,1.1284
asana_book_2_0,power_mw,98.5842
asana_book_2_0,setup_slack_ns,0.01034
asana_book_2_0,synth_cells,44681
asana_book_2_0,timed_endpoints,28754
asana_book_2_0,wire_length_um,671483
