# Save the clock stage of a trial once the tree stands, ahead of its repair,
# for scripts/area/hold_paths.tcl
save_stage $design clock_built
