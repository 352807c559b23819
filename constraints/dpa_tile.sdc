# dpa_tile constraints

# The sign-off files set the mode before they source this one. Read alone, as
# the layout flow reads it, it leaves scan_en and test_mode free so that shift
# paths get hold repair too.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# Clock
set clk_period 1176
if {$sdc_mode eq "shift"} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
switch -- $sdc_mode {
    func {
        # Functional mode holds the scan muxes and the test path of the clock gates off.
        set_case_analysis 0 [get_ports test_mode]
        # Functional mode never shifts, so the scan enable stays low.
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Scan shift runs in test mode, where scan_en opens every clock gate.
        set_case_analysis 1 [get_ports test_mode]
        # Shift mode times the chains only, with every flop taking its scan input.
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # Capture runs in test mode, with the clock gates under scan_en.
        set_case_analysis 1 [get_ports test_mode]
        # The capture pulse takes functional data, so the scan enable is low.
        set_case_analysis 0 [get_ports scan_en]
    }
    flow {
    }
    default {
        error "unknown constraint mode $sdc_mode"
    }
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
#
# Every tile port is registered at the tile edge, and the top drives and
# captures it with registers in the band, so each port path is one cycle from
# a band register to a tile register or back. Of the 1176 ps period, 35 ps go
# to setup uncertainty and 1141 ps are shared out.
#
# The long part is the top's repeated wire from the band to the tile pin,
# about 400 ps to the farthest tile, plus the launching register's
# clock-to-output or the capturing register's setup. The tile side holds only
# the pin buffer, a short wire to the edge register and that register's setup
# or clock-to-output. The top therefore gets 700 ps, which leaves it some
# 250 ps for the skew between its own tree and the tile's, and the tile keeps
# 441 ps. Inputs and outputs are split alike. The minimum is 0 ps, which
# takes no hold credit for the top's clock-to-output or wire.
#
# Budgets count from the mean clock arrival at the tile's registers, so they
# do not move with the tile's own insertion delay. Shift mode keeps the same
# budgets within its 10 ns period.
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set tile_inputs [all_inputs -no_clocks]
set tile_outputs [all_outputs]
set_input_delay {*}$on_clk -max 700 $tile_inputs
set_input_delay {*}$on_clk -min 0 $tile_inputs
set_output_delay {*}$on_clk -max 700 $tile_outputs
set_output_delay {*}$on_clk -min 0 $tile_outputs
