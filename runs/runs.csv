run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-1-tile,synthesis,-0.587,-185.852,-,-,-,4296.9
synth-1-tile-lanes3,synthesis,-0.001,-0.001,-,-,-,3146.0
synth-1-top,synthesis,-0.131,-10.866,-,-,-,3684.2
