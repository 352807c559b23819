# dpa_tile constraints, scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] dpa_tile.sdc]
