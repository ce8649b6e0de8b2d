name,figure,value
achinsk_oq,cell_area_um2,7455.18
achinsk_oq,core_area_um2,26707.6
achinsk_oq,die_area_um2,27462.3
achinsk_oq,hold_slack_ns,0.002986
achinsk_oq,period_ns,1
achinsk_oq,power_mw,73.9866
achinsk_oq,setup_slack_ns,0.036716
achinsk_oq,synth_cells,38967
achinsk_oq,wire_length_um,373567
