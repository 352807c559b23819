# dpa_top constraints

# The sign-off files set the mode before they source this one. Read alone, as
# the layout flow reads it, it leaves scan_en and test_mode free so that shift
# paths get hold repair too.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# Clocks
set clk_period 1176
set pclk_period 5000
if {$sdc_mode eq "shift"} {
    set clk_period 10000
    set pclk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their instances take a 10% derate each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Test mode
switch -- $sdc_mode {
    func {
        # Functional mode holds the scan muxes, the reset bypass and the test path of the clock gates off.
        set_case_analysis 0 [get_ports test_mode]
        # Functional mode never shifts, so the scan enable stays low.
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Scan shift runs in test mode, where the reset synchronizers are bypassed and scan_en opens every clock gate.
        set_case_analysis 1 [get_ports test_mode]
        # Shift mode times the chains only, with every flop taking its scan input.
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # Capture runs in test mode, with the reset synchronizers bypassed and the clock gates under scan_en.
        set_case_analysis 1 [get_ports test_mode]
        # The capture pulse takes functional data, so the scan enable is low.
        set_case_analysis 0 [get_ports scan_en]
    }
    flow {
        # test_mode is a strap that the tester sets before a test and holds throughout,
        # and sign-off holds it in every mode. Its changes are not timed here, since they
        # would count as crossings into pclk at the reset gating of apb_pready.
        set_false_path -from [get_ports test_mode]
    }
    default {
        error "unknown constraint mode $sdc_mode"
    }
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_pclk [at_mean_arrival pclk]

# Fill port (clk)
set fill_inputs [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$on_clk -max 640 $fill_inputs
set_input_delay {*}$on_clk -min 0 $fill_inputs
set_output_delay {*}$on_clk -max 640 [get_ports fill_ready]
set_output_delay {*}$on_clk -min 0 [get_ports fill_ready]

# Command port (clk)
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$on_clk -max 470 $command_inputs
set_input_delay {*}$on_clk -min 0 $command_inputs
set_output_delay {*}$on_clk -max 470 [get_ports cmd_ready]
set_output_delay {*}$on_clk -min 0 [get_ports cmd_ready]

# Result port (clk)
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$on_clk -max 530 [get_ports res_ready]
set_input_delay {*}$on_clk -min 0 [get_ports res_ready]
set_output_delay {*}$on_clk -max 530 $result_outputs
set_output_delay {*}$on_clk -min 0 $result_outputs

# Scan and test ports (clk)
#
# The tester drives these from the west edge and reads scan_out on the east
# edge. 250 ps leaves the chain ends about 900 ps to cross the die to or from
# a tile, whose own budget gives the top 700 ps at its pins.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$on_clk -max 250 $test_inputs
set_input_delay {*}$on_clk -min 0 $test_inputs
set_output_delay {*}$on_clk -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$on_clk -min 0 [get_ports {scan_out[*]}]

# APB port (pclk)
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$on_pclk -max 2500 $apb_inputs
set_input_delay {*}$on_pclk -min 0 $apb_inputs
set_output_delay {*}$on_pclk -max 2500 $apb_outputs
set_output_delay {*}$on_pclk -min 0 $apb_outputs

# Crossings between clk and pclk
#
# The clocks are asynchronous in every mode, and the scan chains keep the two
# domains apart. Every crossing is a four-phase request and acknowledge, with
# address, data and read data held while the request is synchronized. Bound
# each crossing to one clk period, the shorter one, so the held bits settle
# before the synchronized request can use them, and drop hold, which has no
# meaning between unrelated edges.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Resets
#
# rst_n and presetn are asynchronous at the pins. Each enters the first stage
# of its own synchronizer, or in test mode the bypass to the registers behind
# it, so bound it to one period of its clock and drop hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
