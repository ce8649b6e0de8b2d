# Achinsk-OQ scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] achinsk_oq.sdc]
