# dpa_tile constraints, functional mode

set sdc_mode func
source [file join [file dirname [info script]] dpa_tile.sdc]
