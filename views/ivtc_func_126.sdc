# written by make handoff from flow/ivtc_func.sdc at the period of 7.936 ns
# clk_core
# The period is the speed grade's, from CORE_PERIOD_NS: 7.936 ns at 126 MHz and 7.5 ns at 133.33 MHz. Setup
# uncertainty is 3% of each clock's period.
set core_period 7.936
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [format %.3f [expr {0.03 * $core_period}]] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_ctrl
# The control clock comes from the chip's divider beside clk_core, so it is declared at its own port as clk_core
# divided by 2. Paths between the two domains are then timed as synchronous paths.
create_generated_clock -name clk_ctrl -source [get_ports clk_core] -divide_by 2 [get_ports clk_ctrl]
set_clock_uncertainty -setup [format %.3f [expr {0.06 * $core_period}]] [get_clocks clk_ctrl]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ctrl]

# between the clocks
# The two clock ports may be up to 0.15 ns apart at the block edge, so that skew is added to the
# capturing clock's own uncertainty on every crossing, in both directions.
set_clock_uncertainty -setup [format %.3f [expr {0.06 * $core_period + 0.15}]] -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_clock_uncertainty -setup [format %.3f [expr {0.03 * $core_period + 0.15}]] -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.2 -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_clock_uncertainty -hold 0.2 -from [get_clocks clk_ctrl] -to [get_clocks clk_core]

# mode
# Functional mode holds the scan enable low, so the flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ctrl_outside [at_mean_arrival clk_ctrl]

# video in and out
set video_in [get_ports {vin_* vout_frame_req* vout_line_req*}]
set video_out [get_ports {vout_valid* vout_data* vout_film* vout_blank*}]
set_input_delay {*}$core_outside -max 3.2 $video_in
set_input_delay {*}$core_outside -min 0.0 $video_in
set_output_delay {*}$core_outside -max 3.2 $video_out
set_output_delay {*}$core_outside -min 0.0 $video_out

# frame store
set fs_in [get_ports -filter "direction == input" fs_*]
set fs_out [get_ports -filter "direction == output" fs_*]
set_input_delay {*}$core_outside -max 4.4 $fs_in
set_input_delay {*}$core_outside -min 0.0 $fs_in
set_output_delay {*}$core_outside -max 4.4 $fs_out
set_output_delay {*}$core_outside -min 0.0 $fs_out

# control
set csr_in [get_ports -filter "direction == input" csr_*]
set csr_out [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$ctrl_outside -max 7.9 $csr_in
set_input_delay {*}$ctrl_outside -min 0.0 $csr_in
set_output_delay {*}$ctrl_outside -max 7.9 $csr_out
set_output_delay {*}$ctrl_outside -min 0.0 $csr_out

# scan
set_input_delay {*}$core_outside -max 4.4 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 4.4 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# resets
# rst_core_n and rst_ctrl_n are asserted asynchronously and reach only the clear pins of their reset
# synchronizers, so they carry no input delay. Their wires are bounded to one core period instead, and the
# hold check is dropped because the synchronizer takes care of the release.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ctrl_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ctrl_n}]
