source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(PNR_OUT)
set_thread_count $threads

read_db $out/4_place.odb
foreach lib $slow_libs {
    read_liberty $lib
}
read_constraints $::env(PNR_SDC)
source $rc_script
source $out/channels.tcl

# layout checks
check_macros $macro_gap
check_supplies [list $power_net $ground_net]
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net is not connected: $message"
    }
}
tee -variable placement_log {check_placement -verbose}
if {[regexp {violation|not placed|overlap} $placement_log]} {
    fail "placement is not legal"
}

# timing on placed wires at the slow corner
estimate_parasitics -placement
check_constrained
set report [open $out/reports/placed.rpt w]
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
puts $report [format "setup WNS                 %.3f ns" [expr {min(0.0, $setup_wns)}]]
puts $report [format "setup TNS                 %.3f ns" $setup_tns]
puts $report [format "worst setup slack         %.3f ns" $setup_wns]
puts $report [format "worst hold slack          %.3f ns" $hold_wns]

# SRAM read paths and input hold
set block [ord::get_db_block]
set sram_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_insts [$inst getName]
    }
}
puts $report ""
puts $report [format "%-28s %12s %12s %14s" sram "read slack" "input hold" "hold endpoint"]
set read_worst 1.0
set input_hold_worst 1.0
foreach name [lsort $sram_insts] {
    set read_paths [find_timing_paths -path_delay max -through [get_pins $name/A_DOUT*]]
    set read_slack [get_property [lindex $read_paths 0] slack]
    set input_pins [get_pins [list $name/A_DIN* $name/A_ADDR* $name/A_MEN $name/A_WEN $name/A_REN]]
    set hold_paths [find_timing_paths -path_delay min -to $input_pins]
    set hold_path [lindex $hold_paths 0]
    set hold_slack [get_property $hold_path slack]
    set hold_pin [get_full_name [get_property $hold_path endpoint]]
    set read_worst [expr {min($read_worst, $read_slack)}]
    set input_hold_worst [expr {min($input_hold_worst, $hold_slack)}]
    puts $report [format "%-28s %9.3f ns %9.3f ns  %s" $name $read_slack $hold_slack [file tail $hold_pin]]
}
puts $report [format "worst SRAM read slack     %.3f ns" $read_worst]
puts $report [format "worst SRAM input hold     %.3f ns" $input_hold_worst]
close $report

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $out/reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/reports/placed_hold.rpt
report_checks -path_delay max -through [get_pins *u_macro/A_DOUT*] -group_path_count 8 -digits 3 \
    > $out/reports/placed_sram_read.rpt
report_checks -path_delay min -to [get_pins {*u_macro/A_DIN* *u_macro/A_ADDR*}] -group_path_count 8 \
    -digits 3 > $out/reports/placed_sram_hold.rpt

# global route estimate
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose

# cell density and overflow per channel
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $signal_layer_min] getRoutingLevel]
set highest [[$tech findLayer $signal_layer_max] getRoutingLevel]
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
        lappend routing_layers $layer
    }
}
set report [open $out/reports/placed.rpt a]
puts $report ""
puts $report [format "%-8s %10s %10s %8s %10s" region "cells um2" "rows um2" density overflow]
set crowded {}
set core [$block getCoreArea]
set regions $channels
dict set regions core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
dict for {name box} $regions {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set inst_box [$inst getBBox]
        set cx [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
        set cy [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
        set height [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
        if {$width > 0 && $height > 0} {
            set row_area [expr {$row_area + $width * double($height)}]
        }
    }
    set overflow 0
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
        set gx [lindex $grid_x $i]
        if {$gx < $x0 || $gx >= $x1} {
            continue
        }
        for {set j 0} {$j < [llength $grid_y]} {incr j} {
            set gy [lindex $grid_y $j]
            if {$gy < $y0 || $gy >= $y1} {
                continue
            }
            foreach layer $routing_layers {
                set layer_capacity [$grid getCapacity $layer $i $j]
                set layer_usage [$grid getUsage $layer $i $j]
                incr overflow [expr {max(0, int($layer_usage - $layer_capacity))}]
            }
        }
    }
    set density [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
    puts $report [format "%-8s %10.0f %10.0f %7.1f%% %10d" $name \
        [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $density}] $overflow]
    if {[dict exists $channels $name] && $density > $channel_density_max} {
        lappend crowded $name
    }
}
if {[llength $crowded] > 0} {
    puts $report "channels over [expr {100 * $channel_density_max}]% density: $crowded"
}
close $report

# gcells over capacity by place and layer, the congestion map in text
set hot [open $out/reports/placed_overflow.rpt w]
puts $hot [format "%-10s %9s %9s %6s %8s  %s" layer "x um" "y um" usage capacity region]
for {set i 0} {$i < [llength $grid_x]} {incr i} {
    set gx [expr {[lindex $grid_x $i] / double($dbu)}]
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
        set gy [expr {[lindex $grid_y $j] / double($dbu)}]
        set where macro
        dict for {name box} $channels {
            lassign $box x0 y0 x1 y1
            if {$gx >= $x0 && $gx < $x1 && $gy >= $y0 && $gy < $y1} {
                set where $name
                break
            }
        }
        foreach layer $routing_layers {
            set layer_usage [$grid getUsage $layer $i $j]
            set layer_capacity [$grid getCapacity $layer $i $j]
            if {$layer_usage > $layer_capacity} {
                puts $hot [format "%-10s %9.1f %9.1f %6.0f %8.0f  %s" [$layer getName] $gx $gy \
                    $layer_usage $layer_capacity $where]
            }
        }
    }
}
close $hot
