# Top leakage recovery settings

# Guard bands at SS and the hold loss allowed at FF, in ps
# The plan derives them from release 1.1's sign-off and flow slacks: 30 ps of
# target, 4.3 ps that sign-off reads below the flow on paths into the tiles
# and 23.1 ps on paths from tile outputs and input ports, and 4 ps of margin.
dpa_top_RECOVERY := GUARD_PS=39 PORT_GUARD_PS=58 HOLD_LOSS_PS=0.3

# Guard band of the flat timing of the block at SS, in ps
# Flat paths of the top cross the tiles' edges and end at the output ports,
# the classes for which the plan derives the widest difference between
# sign-off and the flow, so the flat step takes the port guard band.
dpa_top_FLAT_GUARD_PS := 58
