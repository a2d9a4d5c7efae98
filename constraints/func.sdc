# functional mode, times in ps and loads in fF

# core clock
# The core period in ps is 1119.8 (893 MHz) unless CORE_PERIOD_PS sets it: release 1.2 and its
# ECO take the default, and the derivative's layout and its 1.0 GHz grade set 1000. The
# uncertainties and every port budget stay in ps, since the neighbours' launch and wire delays do
# not shrink with the period.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 1119.8
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# apb clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 34 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# the two clocks are asynchronous, and every crossing passes a handshake or a synchronizer.
# Each direction keeps a bound of one core period on its data so that a staged word settles
# before the synchronized request reaches the other side, and hold is not checked across. The
# bound follows the core period, because the request's and the acknowledge's synchronizers in the
# core domain give the word that much time at each grade, whatever the APB clock.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# scan shift is off in functional operation. The layout flow sets FLOW_SCAN_FREE and leaves
# scan_en free, so that its repair also sees the shift paths, which need hold buffers.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# descriptor input, west
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -max 450 $desc_inputs
set_input_delay {*}$core_outside -min 0 $desc_inputs
set_output_delay {*}$core_outside -max 450 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# copy output, east
set copy_outputs [get_ports {copy_valid copy_data[*]}]
set_output_delay {*}$core_outside -max 505 $copy_outputs
set_output_delay {*}$core_outside -min 0 $copy_outputs
set_input_delay {*}$core_outside -max 505 [get_ports copy_ready]
set_input_delay {*}$core_outside -min 0 [get_ports copy_ready]

# credit returns, east
set credit_inputs [get_ports {credit_valid credit_queue[*] credit_segments[*]}]
set_input_delay {*}$core_outside -max 615 $credit_inputs
set_input_delay {*}$core_outside -min 0 $credit_inputs

# segment decrements, north
set dec_inputs [get_ports {dec_valid dec_ptr[*]}]
set_input_delay {*}$core_outside -max 560 $dec_inputs
set_input_delay {*}$core_outside -min 0 $dec_inputs
set_output_delay {*}$core_outside -max 560 [get_ports dec_ready]
set_output_delay {*}$core_outside -min 0 [get_ports dec_ready]

# freed pointers, north
set free_outputs [get_ports {free_valid free_ptr[*]}]
set_output_delay {*}$core_outside -max 450 $free_outputs
set_output_delay {*}$core_outside -min 0 $free_outputs
set_input_delay {*}$core_outside -max 450 [get_ports free_ready]
set_input_delay {*}$core_outside -min 0 [get_ports free_ready]

# apb port, south
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# the raw resets reach only the reset synchronizers, whose first stage takes them asynchronously.
# The bound keeps their assertion within one core period at each grade, so it follows the core
# period, and hold is left out because release is retimed by the synchronizer.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
set reset_inputs [get_ports {core_rst_n apb_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# scan ports
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_input_delay {*}$core_outside -max 3000 $core_scan_inputs
    set_input_delay {*}$core_outside -min 0 $core_scan_inputs
    set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
    set_output_delay {*}$core_outside -min 0 $core_scan_outputs
    set_input_delay {*}$apb_outside -max 3000 [get_ports {scan_in[7]}]
    set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
    set_output_delay {*}$apb_outside -max 3000 [get_ports {scan_out[7]}]
    set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

    # The chains carry no functional data. With scan_en at 0 every chain's first flop takes its D
    # input, which the equivalence proofs with scan_en held at 0 confirm, and scan_out has no
    # meaning outside the shift mode, so both are timed in the shift mode alone.
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
} else {
    # the layout flow times the chains against their clocks with no outside delay, so that its
    # hold repair also covers the shift paths
    set_input_delay {*}$core_outside 0 $core_scan_inputs
    set_output_delay {*}$core_outside 0 $core_scan_outputs
    set_input_delay {*}$apb_outside 0 [get_ports {scan_in[7]}]
    set_output_delay {*}$apb_outside 0 [get_ports {scan_out[7]}]
}
