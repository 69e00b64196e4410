source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(PNR_OUT)
set_thread_count $threads

set stage_input 7_repair
source [file dirname [info script]]/open_timed.tcl
set_dont_use $dont_use

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $out/reports/grt_congestion.rpt -verbose

# repair what the routes lost
estimate_parasitics -global_routing
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
global_route -start_incremental
if {[info exists grt_slew_margin]} {
    repair_design -slew_margin $grt_slew_margin
}
if {$setup_before < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {$hold_before < 0.0} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
global_route -end_incremental

repair_antennas $antenna_cell -ratio_margin $antenna_margin
tee -variable placement_log {check_placement -verbose}
if {[regexp {violation|not placed|overlap} $placement_log]} {
    fail "placement is not legal after repair"
}
set antenna_count [check_antennas -report_file $out/reports/grt_antenna.rpt]

# Fill cells only: the kit's decap cells break rule M1.b beside the routed wires.
filler_placement $fill_cells
global_connect
check_supplies [list $power_net $ground_net]

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 -corner slow \
    > $out/reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast > $out/reports/grt_hold.rpt
write_stage_report $out/reports/grt.rpt {slow fast} [list \
    "setup before repair" [format "%.3f ns" $setup_before] \
    "hold before repair" [format "%.3f ns" $hold_before] \
    "antenna violations" $antenna_count \
    "overflow" [routing_overflow]]

write_db $out/8_grt.odb
write_def $out/8_grt.def
write_guides $out/8_grt.guide
