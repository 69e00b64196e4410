create_clock -name clk -period 20.0 [get_ports clk]

# scan capture: the reset bypass selected, scan_en switched by the tester between shift
# and the capture edge
set_case_analysis 1 [get_ports test_mode]

# the tester holds rst_n inactive through load, capture and unload
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] dpf_common.sdc]

# stream ports, driven and observed by the chip's test logic with their functional budgets
set stream_in [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast}]
set_input_delay {*}$outside -max 3.4 $stream_in
set_input_delay {*}$outside -min 0.0 $stream_in
set stream_out [get_ports {s_axis_tready m_axis_* frame_error}]
set_output_delay {*}$outside -max 4.2 $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out

# scan enable from the chip's test tree, which takes 40% of the tester's period
set_input_delay {*}$outside -max 8.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
