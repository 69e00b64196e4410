create_clock -name clk -period 20.0 [get_ports clk]

# scan shift: every clock gate open and the reset bypass selected
set_case_analysis 1 [get_ports {scan_en test_mode}]

# the tester holds rst_n inactive while the chains shift
set_case_analysis 1 [get_ports rst_n]

# the tester holds the input stream idle while the chains shift, and the flops take scan data
set_case_analysis 0 [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast}]

source [file join [file dirname [info script]] dpf_common.sdc]

# stream outputs toggle while the chains shift, but the matcher and the formatter ignore
# them in scan test, so they keep their functional delays and are cut from timing
set stream_out [get_ports {s_axis_tready m_axis_* frame_error}]
set_output_delay {*}$outside -max 4.2 $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out
set_false_path -to $stream_out
