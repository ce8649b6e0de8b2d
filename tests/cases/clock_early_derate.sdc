# Functional mode with a fast early clock tree

source [file join [file dirname [info script]] .. .. constraints achinsk_oq_func.sdc]

# Speed up the early clock paths by 20%
set_timing_derate -early -clock -cell_delay 0.80
set_timing_derate -early -clock -net_delay 0.80
