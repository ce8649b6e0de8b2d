# Achinsk-OQ functional mode

set sdc_mode func
source [file join [file dirname [info script]] achinsk_oq.sdc]
