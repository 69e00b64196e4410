source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(PNR_OUT)
set_thread_count $threads

set stage_input 9_route
source [file dirname [info script]]/open_timed.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# targets given by the run
foreach name {eco_setup_target eco_hold_target} {
    if {[info exists ::env([string toupper PNR_$name])]} {
        set $name $::env([string toupper PNR_$name])
    }
}

proc extracted_timing {name} {
    global out
    read_extracted_spef $out/$name
    tee -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    return [list \
        [sta::worst_slack -max -corner slow] \
        [sta::worst_slack -min -corner slow] \
        [sta::worst_slack -min -corner fast] \
        [regexp -all {VIOLATED} $limits]]
}

# late inputs at either corner
proc hold_endpoints {target} {
    set found {}
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay min -corner $corner -slack_max $target \
            -group_path_count 10000 -endpoint_path_count 1]
        foreach path $paths {
            set pin [get_property $path endpoint]
            set slack [get_property $path slack]
            set name [get_full_name $pin]
            if {[get_property $pin is_port]} {
                continue
            }
            if {![dict exists $found $name] || $slack < [dict get $found $name]} {
                dict set found $name $slack
            }
        }
    }
    return $found
}

if {[info exists capture_hold]} {
    source [file dirname [info script]]/capture_view.tcl
}

set report [open $out/reports/eco.rpt w]
set added 0
set resized 0
set rerouted 0
for {set round 0} {1} {incr round} {

    # Extraction drops the router's patches, so each layout is written before it is timed.
    write_db $out/10_eco.odb
    write_def $out/10_eco.def
    lassign [extracted_timing eco_$round] setup hold_slow hold_fast limits
    puts $report [format "round %d: setup %.3f ns, hold %.3f ns slow and %.3f ns fast, %d slew, capacitance and fanout violations" \
        $round $setup $hold_slow $hold_fast $limits]

    # the capture mode's late inputs, where the outline times a scan capture
    set capture_endpoints {}
    if {[info exists capture_hold]} {
        capture_view
        set capture_endpoints [hold_endpoints $eco_hold_target]
        functional_view
        puts $report "round $round: [dict size $capture_endpoints] inputs under the hold target in capture"
    }
    set clean [expr {$setup >= $eco_setup_target && $hold_slow >= $eco_hold_target
        && $hold_fast >= $eco_hold_target && $limits == 0 && [dict size $capture_endpoints] == 0}]
    if {$clean || $round == $eco_rounds} {
        break
    }

    # state before the edits
    array unset before_master
    array unset before_place
    foreach inst [$block getInsts] {
        set before_master([$inst getName]) [[$inst getMaster] getName]
        set before_place([$inst getName]) [$inst getLocation]
    }
    set before_pins [pin_signatures]

    remove_fillers
    global_route -start_incremental
    if {$limits > 0} {
        repair_design
    }

    # A delay cell in front of each late input moves only that pin. Hold repair on
    # these few ends also padded every end near the target, 20 buffers an end.
    set endpoints [hold_endpoints $eco_hold_target]
    dict for {name slack} $capture_endpoints {
        if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
            dict set endpoints $name $slack
        }
    }
    set index 0
    dict for {name slack} $endpoints {
        set pin [get_pins $name]
        set cell [expr {$eco_hold_target - $slack > $eco_long_delay_above ? $eco_long_delay_cell : $eco_delay_cell}]
        insert_buffer -buffer_cell $cell -load_pins $pin \
            -buffer_name eco${round}_hold_$index -net_name eco${round}_hold_net_$index
        incr index
    }
    puts $report "round $round: delay cells before [dict size $endpoints] inputs under the hold target"
    if {$setup < $eco_setup_target} {
        repair_timing -setup -setup_margin $eco_setup_target
    }
    detailed_placement

    # reroute every changed net
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            continue
        }
        if {![info exists before_master($name)]} {
            incr added
        } elseif {$before_master($name) ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {$before_place($name) eq [$inst getLocation]} {
            continue
        }
        lappend changed $inst
    }
    set touched [touched_nets $changed $before_pins]
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    incr rerouted [dict size $touched]
    global_route -end_incremental

    filler_placement $fill_cells
    global_connect
    check_supplies [list $power_net $ground_net]
    detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
        -or_seed $route_seed -output_drc $out/reports/eco_drc.rpt -verbose 1
}

set violations [router_violations $out/reports/eco_drc.rpt]
set antenna_count [check_antennas -report_file $out/reports/eco_antenna.rpt]
if {$round == 0} {
    puts $report "nothing to fix: the routed database is kept as it is"
} else {
    puts $report "cells added $added, resized $resized, nets routed again $rerouted"
    puts $report "router violations $violations, antenna violations $antenna_count"
}
close $report
