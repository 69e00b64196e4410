source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/capture_view.tcl
set out $::env(PNR_OUT)
set_thread_count $threads

# the spliced layout becomes the stage's database
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $out/metal_routed.def
set block [ord::get_db_block]

check_supplies [list $power_net $ground_net]
set antenna_count [check_antennas -report_file $out/reports/metal_antenna.rpt]
if {$antenna_count > 0} {
    fail "$antenna_count antenna violations on the changed nets"
}

# Extraction drops the router's patches, so the layout is written first.
write_db $out/10_eco.odb
write_def $out/10_eco.def

set ::clock_tree_built 1
read_constraints $::env(PNR_SDC)
set_propagated_clock [all_clocks]
source $rc_script
read_extracted_spef $out/metal

# the changed paths: through each changed net, setup at the slow corner and hold at both
set nets_file [open $out/reports/metal_nets.txt]
set changed [split [string trim [read $nets_file]] "\n"]
close $nets_file
set report [open $out/reports/metal_timing.rpt w]
proc worst_through {net kind corner} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $kind -corner $corner]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format "%.3f" [get_property [lindex $paths 0] slack]]
}
proc report_changed {report changed mode} {
    puts $report [format "%-34s %10s %10s %10s" "$mode: net" "setup slow" "hold slow" "hold fast"]
    foreach net $changed {
        puts $report [format "%-34s %10s %10s %10s" $net [worst_through $net max slow] [worst_through $net min slow] \
            [worst_through $net min fast]]
    }
}
report_changed $report $changed func
capture_view
report_changed $report $changed capture
functional_view
puts $report [format "whole layout, func: setup %.3f ns slow, hold %.3f ns slow and %.3f ns fast" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
close $report

report_checks -through [get_pins {u_frame.error$_DFF_PP0_/D}] -path_delay max -corner slow \
    -fields {slew cap fanout} -digits 3 > $out/reports/metal_setup.rpt
report_checks -through [get_pins {u_frame.error$_DFF_PP0_/D}] -path_delay min -corner fast \
    -fields {slew cap fanout} -digits 3 > $out/reports/metal_hold.rpt
