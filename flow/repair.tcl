source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(PNR_OUT)
set_thread_count $threads

set stage_input 6_cts
source [file dirname [info script]]/open_timed.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# The SRAM inputs ask up to 1.05 ns of hold at the slow corner. The margin covers
# the difference between placement estimates and the routed wires.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_timing -setup -setup_margin $setup_margin

detailed_placement
tee -variable placement_log {check_placement -verbose}
if {[regexp {violation|not placed|overlap} $placement_log]} {
    fail "placement is not legal"
}

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 -corner slow \
    > $out/reports/repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast > $out/reports/repair_hold.rpt
write_stage_report $out/reports/repair.rpt {slow fast}

write_db $out/7_repair.odb
write_def $out/7_repair.def
