# Tile leakage recovery settings

# Guard bands at SS and the hold loss allowed at FF, in ps
# The plan derives them from release 1.1's sign-off and flow slacks: 30 ps of
# target, 1.0 ps that sign-off reads below the flow on register paths and
# 11.4 ps on paths from input ports, and 4 ps of margin.
dpa_tile_RECOVERY := GUARD_PS=35 PORT_GUARD_PS=46 HOLD_LOSS_PS=0.3
