# Router settings of the top of release 1.3, by stage
#
# The layout scripts source this file at global level once a stage has read
# its constraints (STAGE_HOOKS), with ::hook_stage naming the stage. It holds
# the settings that name laypnr's own commands and options; the flow's own
# variables for this build are in flow/dpa_top-area/settings.tcl, and
# runs/area-1.rst gives the trials behind each.

switch -- $::hook_stage {
  global_place - place - clock - route - eco {
    # No cures of nets that neighbours may throw (RSZ-9972, RSZ-9976): they
    # sharpen every net into or over the tiles and SRAMs to about 71 ps
    # against crosstalk, which no limit asks for. Sign-off holds each net to
    # Liberty's 320 ps and the limits of capacitance and fanout, and its
    # timing has no crosstalk term. In release 1.1 these cures put 14,711
    # load_slew buffers on 2,130 tile and SRAM nets. The database keeps the
    # setting, and each stage states it again.
    set_signoff_parts -noise_cures 0
  }
}
