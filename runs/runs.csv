run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-1-tile,synthesis,-0.587,-185.852,-,-,-,4296.9
synth-1-tile-lanes3,synthesis,-0.001,-0.001,-,-,-,3146.0
synth-1-top,synthesis,-0.131,-10.866,-,-,-,3684.2
place-1-tile,placement,0.051,0.000,-0.008,0,-,4872.7
place-1-top,placement,-0.440,-14.731,0.004,12348,-,6871.2
place-2-top,placement,-0.224,-6.182,0.003,4345,-,6658.6
place-3-tile,placement,0.042,0.000,-0.008,0,-,4878.9
place-3-top,placement,-0.247,-8.351,0.005,3278,-,6638.0
place-4-tile,placement,0.042,0.000,-0.011,0,-,4858.4
place-4-top,placement,-0.473,-15.866,0.007,4441,-,6667.6
place-5-tile,placement,0.041,0.000,-0.011,0,-,4878.3
place-5-top,placement,-0.448,-12.758,0.009,4849,-,6690.1
place-6-top,placement,-0.178,-5.398,0.004,6158,-,6921.5
place-7-top,placement,-0.091,-0.104,0.003,790,-,6623.2
clock-1-tile,clock,-0.010,-0.028,-0.052,-,-,-
clock-2-tile,clock,0.037,0.000,0.006,-,-,5122.6
route-1-tile,route,0.054,0.000,0.002,35,0,5154.7
route-2-tile,route,0.033,0.000,0.005,13,0,5165.9
route-3-tile,route,0.037,0.000,0.006,0,0,5131.1
eco-1-tile,eco,0.037,0.000,0.009,0,0,5160.9
signoff-1-tile,signoff,0.045,0.000,0.009,0,0,5160.9
signoff-2-tile,signoff,0.045,0.000,0.009,0,0,5160.9
place-8-top,placement,0.032,0.000,0.026,195,-,5959.1
place-9-top,placement,0.050,0.000,0.016,0,-,5748.4
clock-1-top,clock,0.061,0.000,0.007,-,-,5709.8
route-1-top,route,-,-,-,13,-,-
route-2-top,route,-,-,-,16,-,-
route-3-top,route,-,-,-,1,-,-
route-4-top,route,0.070,0.000,-0.006,0,0,6993.5
eco-1-top,eco,0.068,0.000,0.006,0,0,7026.7
place-10-top,placement,0.072,0.000,0.040,0,-,5762.5
clock-2-top,clock,0.117,0.000,0.006,-,-,5588.7
route-5-top,route,0.119,0.000,0.001,0,0,6979.8
clock-3-top,clock,0.079,0.000,0.006,-,-,5830.8
route-6-top,route,0.124,0.000,0.000,0,0,7217.4
eco-2-top,eco,0.119,0.000,0.007,0,0,7239.4
place-6-tile,placement,0.062,0.000,-0.008,0,-,4883.8
route-7-top,route,-,-,-,0,39,7173.9
route-8-top,route,0.127,0.000,0.004,0,0,7226.2
eco-3-top,eco,0.024,0.000,0.006,0,0,7256.1
signoff-2-top,signoff,0.090,0.000,0.006,0,0,7256.1
eco-4-top,eco,0.021,0.000,0.006,0,0,7253.4
eco-5-top,eco,0.137,0.000,0.006,0,0,7244.5
signoff-5-tile,signoff,0.045,0.000,0.009,0,0,5160.9
signoff-5-top,signoff,0.150,0.000,0.006,0,0,7244.5
release-1-tile,signoff,0.045,0.000,0.009,0,0,5160.9
release-1-top,signoff,0.150,0.000,0.006,0,0,7244.5
eco-6-top,eco,0.137,0.000,0.006,5,0,7247.9
signoff-6-tile,signoff,0.045,0.000,0.009,0,0,5160.9
signoff-6-top,signoff,0.150,0.000,0.006,0,0,7244.5
signoff-6-eco,signoff,0.150,0.000,0.006,0,0,7247.9
release-2-tile,signoff,0.045,0.000,0.009,0,0,5160.9
release-2-top,signoff,0.150,0.000,0.006,0,0,7244.5
release-2-eco,signoff,0.150,0.000,0.006,0,0,7247.9
recovery-1-tile,recovery,0.035,0.000,0.009,0,0,5160.9
recovery-1-top,recovery,0.040,0.000,0.007,0,0,7247.9
signoff-7-tile,signoff,0.041,0.000,0.009,0,0,5160.9
signoff-7-top,signoff,0.039,0.000,0.007,0,0,7247.9
recovery-2-tile,recovery,0.035,0.000,0.009,0,0,5160.9
recovery-2-top,recovery,0.040,0.000,0.007,0,0,7247.9
signoff-8-tile,signoff,0.042,0.000,0.009,0,0,5160.9
signoff-8-top,signoff,0.039,0.000,0.007,0,0,7247.9
release-3-tile,signoff,0.042,0.000,0.009,0,0,5160.9
release-3-top,signoff,0.039,0.000,0.007,0,0,7247.9
recovery-3-tile,recovery,0.035,0.000,0.009,0,0,5160.9
recovery-3-top,recovery,0.058,0.000,0.007,0,0,7247.9
release-4-tile,signoff,0.042,0.000,0.009,0,0,5160.9
release-4-top,signoff,0.046,0.000,0.007,0,0,7247.9
signoff-9-top,signoff,0.046,0.000,0.007,0,0,7247.9
signoff-10-tile,signoff,0.042,0.000,0.009,0,0,5160.9
signoff-10-top,signoff,0.046,0.000,0.007,0,0,7247.9
release-5-tile,signoff,0.042,0.000,0.009,0,0,5160.9
release-5-top,signoff,0.046,0.000,0.007,0,0,7247.9
area-trial-1,route,-,-,-,1,-,-
area-trial-2,final,0.149,0.000,0.010,0,0,5386.2
area-trial-3,final,0.158,0.000,0.007,0,0,5326.4
area-trial-4,final,0.161,0.000,0.007,0,0,5297.4
area-trial-5,final,0.158,0.000,0.009,0,0,5058.3
area-trial-6,final,0.160,0.000,0.006,0,0,4973.6
area-trial-7,final,0.099,0.000,0.008,0,0,5426.7
area-trial-8,final,0.161,0.000,0.007,0,0,5297.4
area-build-1,final,0.158,0.000,0.009,0,0,5058.3
area-build-1-rec,recovery,0.059,0.000,0.012,0,0,5058.3
signoff-11-tile,signoff,0.042,0.000,0.009,0,0,5160.9
signoff-11-top,signoff,0.045,0.000,0.007,0,0,5058.3
release-6-tile,signoff,0.042,0.000,0.009,0,0,5160.9
release-6-top,signoff,0.045,0.000,0.007,0,0,5058.3
fix-build-1-rec,recovery,0.060,0.000,0.011,0,0,5055.1
signoff-12-top,signoff,0.052,0.000,0.006,0,0,5055.1
signoff-13-tile,signoff,0.042,0.000,0.009,0,0,5160.9
signoff-13-top,signoff,0.052,0.000,0.006,0,0,5055.1
release-7-tile,signoff,0.042,0.000,0.009,0,0,5160.9
release-7-top,signoff,0.052,0.000,0.006,0,0,5055.1
