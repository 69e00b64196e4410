source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/capture_view.tcl
set out $::env(PNR_OUT)
set_thread_count $threads

# The edited database takes the changed nets' routes of the spliced layout, so that every
# other wire stays as the released database holds it.
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $out/metal_edit.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc finish_net {encoder} {
    if {$encoder ne ""} {
        $encoder end
    }
}

set wires_file [open $out/metal_wires.txt]
set encoder ""
set count 0
while {[gets $wires_file line] >= 0} {
    set words [split $line]
    switch [lindex $words 0] {
        net {
            finish_net $encoder
            set net [$block findNet [lindex $words 1]]
            if {$net eq "NULL"} {
                fail "no net [lindex $words 1] in the edited database"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            set encoder [odb::dbWireEncoder]
            $encoder begin [odb::dbWire_create $net]
            incr count
        }
        path {
            $encoder newPath [$tech findLayer [lindex $words 1]] ROUTED
        }
        point {
            if {[llength $words] == 4} {
                $encoder addPoint [lindex $words 1] [lindex $words 2] [lindex $words 3]
            } else {
                $encoder addPoint [lindex $words 1] [lindex $words 2]
            }
        }
        via {
            set via [$tech findVia [lindex $words 1]]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } else {
                set via [$block findVia [lindex $words 1]]
                if {$via eq "NULL"} {
                    fail "no via [lindex $words 1]"
                }
                $encoder addVia $via
            }
        }
        rect {
            $encoder addRect {*}[lrange $words 1 4]
        }
        default {
            fail "cannot read '$line' of the changed nets' routes"
        }
    }
}
finish_net $encoder
close $wires_file
puts "routes of $count changed nets encoded"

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
