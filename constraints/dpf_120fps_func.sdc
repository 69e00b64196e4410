create_clock -name clk -period 7.014 [get_ports clk]

# functional mode: no shift, and the reset is released through the synchronizer
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] dpf_common.sdc]

# input stream from the matcher, west edge
set stream_in [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast}]
set_input_delay {*}$outside -max 3.4 $stream_in
set_input_delay {*}$outside -min 0.0 $stream_in
set_output_delay {*}$outside -max 4.2 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# output stream to the formatter, east edge
set stream_out [get_ports {m_axis_* frame_error}]
set_output_delay {*}$outside -max 4.2 $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out

# rst_n is asynchronous and reaches only the two flops of u_reset_sync here, whose second
# stage releases the rest of the block as an ordinary timed path. Its assertion is bounded
# to one period, which is the shortest pulse that the block accepts.
set_max_delay -ignore_clock_latency 7.014 -from [get_ports rst_n]

# a release of rst_n near the clock edge may leave the first stage of u_reset_sync either
# way, and the second stage resolves it, so rst_n has no hold requirement
set_false_path -hold -from [get_ports rst_n]
