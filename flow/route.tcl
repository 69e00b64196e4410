source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(PNR_OUT)
set_thread_count $threads

set stage_input 8_grt
source [file dirname [info script]]/open_timed.tcl

detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -or_seed $route_seed -output_drc $out/reports/route_drc.rpt -verbose 1

set antenna_count [check_antennas -report_file $out/reports/route_antenna.rpt]
set violations [router_violations $out/reports/route_drc.rpt]

# Extraction drops the router's patches, so the layout is written first.
write_db $out/9_route.odb
write_def $out/9_route.def
read_extracted_spef $out/9_route
write_stage_report $out/reports/route.rpt {slow fast} [list \
    "router violations" $violations \
    "antenna violations" $antenna_count]
