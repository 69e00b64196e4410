source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(PNR_OUT)
set_thread_count $threads

set stage_input 6_cts
source [file dirname [info script]]/open_timed.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# SRAM inputs driven from beyond the reach that the settings give get a buffer of their
# own in the channel at the pin, which then drives a short wire
if {[info exists sram_input_reach]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin_buffers {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set pin [$iterm getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
            set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
            lassign [$driver getAvgXY] - driver_x driver_y
            set reach [expr {(abs($driver_x / $dbu - $pin_x) + abs($driver_y / $dbu - $pin_y))}]
            if {$reach <= $sram_input_reach} {
                continue
            }
            if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
                set buffer_y [expr {[$box yMin] / double($dbu) - $macro_halo - 4.0}]
            } else {
                set buffer_y [expr {[$box yMax] / double($dbu) + $macro_halo}]
            }
            set name [$macro getName]/[[$iterm getMTerm] getName]
            lappend pin_buffers [insert_buffer -buffer_cell $sram_input_buffer -load_pins [get_pins $name] \
                -location [list $pin_x $buffer_y] -buffer_name sram_input -net_name sram_input]
        }
    }
    puts "[llength $pin_buffers] SRAM inputs buffered at the pin edge"
    detailed_placement
    set_dont_touch $pin_buffers
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# The SRAM inputs ask up to 1.05 ns of hold at the slow corner. The margin covers
# the difference between placement estimates and the routed wires.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_timing -setup -setup_margin $setup_margin

# the capture mode's hold, where the outline times a scan capture
if {[info exists capture_hold]} {
    source [file dirname [info script]]/capture_view.tcl
    capture_view
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    functional_view
}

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
