name,figure,value
achinsk_oq,bench_cycles,6625
achinsk_oq,bench_dequeue_gbps,256
achinsk_oq,bench_enqueue_gbps,256
achinsk_oq,bench_steady_end_ns,4799.1
achinsk_oq,bench_steady_start_ns,694
achinsk_oq,cell_area_um2,7911.37
achinsk_oq,core_area_um2,26210.8
achinsk_oq,die_area_um2,26958.4
achinsk_oq,excepted_endpoints,9079
achinsk_oq,exceptions,38
achinsk_oq,hold_slack_ns,0.007754
achinsk_oq,max_delays_ns,15.8
achinsk_oq,period_ns,1
achinsk_oq,power_mw,57.8216
achinsk_oq,setup_slack_ns,0.058283
achinsk_oq,synth_cells,38669
achinsk_oq,timed_endpoints,69655
achinsk_oq,wire_length_um,390870
achinsk_oq_1100,bench_cycles,6746
achinsk_oq_1100,bench_dequeue_gbps,281.9
achinsk_oq_1100,bench_enqueue_gbps,281.9
achinsk_oq_1100,bench_steady_end_ns,4361.2
achinsk_oq_1100,bench_steady_start_ns,635.6
achinsk_oq_1100,cell_area_um2,7911.37
achinsk_oq_1100,core_area_um2,26210.8
achinsk_oq_1100,die_area_um2,26958.4
achinsk_oq_1100,excepted_endpoints,9079
achinsk_oq_1100,exceptions,38
achinsk_oq_1100,hold_slack_ns,0.007754
achinsk_oq_1100,max_delays_ns,15.709
achinsk_oq_1100,period_ns,0.909
achinsk_oq_1100,power_mw,60.2681
achinsk_oq_1100,setup_slack_ns,0.05439
achinsk_oq_1100,synth_cells,38669
achinsk_oq_1100,timed_endpoints,69655
achinsk_oq_1100,wire_length_um,390870
