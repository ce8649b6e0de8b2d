name,figure,value
achinsk_oq,bench_cycles,6625
achinsk_oq,bench_dequeue_gbps,256
achinsk_oq,bench_enqueue_gbps,256
achinsk_oq,bench_steady_end_ns,4799.1
achinsk_oq,bench_steady_start_ns,694
achinsk_oq,cell_area_um2,7814.59
achinsk_oq,core_area_um2,26210.8
achinsk_oq,die_area_um2,26958.4
achinsk_oq,excepted_endpoints,9061
achinsk_oq,exceptions,35
achinsk_oq,hold_slack_ns,0.006632
achinsk_oq,max_delays_ns,15.8
achinsk_oq,period_ns,1
achinsk_oq,power_mw,56.7607
achinsk_oq,setup_slack_ns,0.041052
achinsk_oq,synth_cells,38726
achinsk_oq,timed_endpoints,69637
achinsk_oq,wire_length_um,392476
achinsk_oq_eco,bench_cycles,6625
achinsk_oq_eco,bench_dequeue_gbps,256
achinsk_oq_eco,bench_enqueue_gbps,256
achinsk_oq_eco,bench_steady_end_ns,4799.1
achinsk_oq_eco,bench_steady_start_ns,694
achinsk_oq_eco,cell_area_um2,7814.59
achinsk_oq_eco,core_area_um2,26210.8
achinsk_oq_eco,die_area_um2,26958.4
achinsk_oq_eco,excepted_endpoints,9079
achinsk_oq_eco,exceptions,38
achinsk_oq_eco,hold_slack_ns,0.006632
achinsk_oq_eco,max_delays_ns,15.8
achinsk_oq_eco,period_ns,1
achinsk_oq_eco,power_mw,56.761
achinsk_oq_eco,setup_slack_ns,0.040841
achinsk_oq_eco,synth_cells,38773
achinsk_oq_eco,timed_endpoints,69645
achinsk_oq_eco,wire_length_um,392726
