# Hold of the capture mode, in a session that holds the functional constraints. In
# capture, test_mode is high, the tester holds rst_n, and scan_en comes from its port to
# every scan flop and clock gate, with the minimum input delay of the capture constraints.
# Hold does not depend on the period, so the functional clock serves. Setup of scan_en has
# 12 ns in capture and is left out here.
proc capture_view {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_case_analysis 1 [get_ports {test_mode rst_n}]
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
}

proc functional_view {} {
    unset_case_analysis [get_ports rst_n]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
