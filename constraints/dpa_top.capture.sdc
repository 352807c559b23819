# dpa_top constraints, scan capture mode

set sdc_mode capture
source [file join [file dirname [info script]] dpa_top.sdc]
