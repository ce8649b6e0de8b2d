# Functional mode with a slow clock tree

source [file join [file dirname [info script]] .. .. constraints achinsk_oq_func.sdc]

# Slow the clock paths by 20%
set_timing_derate -late -clock -cell_delay 1.20
set_timing_derate -late -clock -net_delay 1.20
