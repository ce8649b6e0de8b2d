# Achinsk-OQ at-speed capture mode

set sdc_mode capture
source [file join [file dirname [info script]] achinsk_oq.sdc]
