# Achinsk-OQ constraints for placement and routing

set sdc_mode flow
source [file join [file dirname [info script]] achinsk_oq.sdc]
