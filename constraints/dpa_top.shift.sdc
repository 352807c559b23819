# dpa_top constraints, scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] dpa_top.sdc]
