# clock pins of the registers that an SRAM's outputs reach
proc capture_clock_pins {macro} {
    set ends [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -flat]
    return [get_pins -of_objects [get_cells -of_objects $ends] -filter is_register_clock]
}

proc earliest_arrival {pins} {
    set earliest 1e9
    foreach pin $pins {
        set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
    }
    return $earliest
}

# ungated clock nets above a register clock pin, nearest first, up to the clock port's net
proc tree_nets_above {pin} {
    set nets {}
    while {1} {
        set net [get_nets -of_objects $pin]
        lappend nets $net
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            return $nets
        }
        set cell [get_cells -of_objects $driver]
        if {[get_property [get_lib_cells -of_objects $cell] name] eq $::clock_gate_cell} {
            set nets {}
            set pin [get_pins -of_objects $cell -filter "name==CLK"]
        } else {
            set pin [get_pins -of_objects $cell -filter "direction==input"]
        }
    }
}

proc odb_net {net} {
    return [[ord::get_db_block] findNet [get_full_name $net]]
}

# Each SRAM clock pin gets a buffer of its own beside the macro, fed from the nearest
# tree net above its capture registers whose arrival there reaches the planned advance
# on the earliest of them. Nets higher up the tree arrive earlier, so the walk goes up
# until the arrival is at or before the aim, never short of it.
set block [ord::get_db_block]
set sram_clock_rows {}
if {[info exists sram_clock_root_driver]} {
    # Behind a chain at the root, each SRAM is clocked through a driver of its own beside
    # the chain, a repeater halfway and its buffer beside the macro, so that no long wire
    # loads the register tree or slows the clock pin's edge. The driver takes the lowest net of the chain whose arrival at the macro
    # reaches the planned advance, as the walk up the tree does.
    set chain_nets [lmap inst $root_chain {[$inst findITerm X] getNet}]
    set root_location [lmap coordinate [[lindex $root_chain end] getLocation] {
        expr {$coordinate / double([$block getDbUnitsPerMicron])}
    }]
    foreach iterm $sram_clock_iterms {
        set macro [[$iterm getInst] getName]
        set clock_pin [get_pins $macro/[[$iterm getMTerm] getName]]
        set captures [capture_clock_pins $macro]
        set aim [expr {[earliest_arrival $captures] - $sram_clock_advance}]

        $iterm connect [lindex $chain_nets 0]
        set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $clock_pin \
            -buffer_name ${macro}_clock -net_name ${macro}_clock]
        set buffer_location [lmap coordinate [[$block findInst [get_full_name $buffer]] getLocation] {
            expr {$coordinate / double([$block getDbUnitsPerMicron])}
        }]
        set repeater [insert_buffer -buffer_cell $sram_clock_root_driver -load_pins [get_pins [get_full_name $buffer]/A] \
            -location [lmap from $root_location to $buffer_location {expr {($from + $to) / 2.0}}] \
            -buffer_name ${macro}_clock_middle -net_name ${macro}_clock_middle]
        set driver [insert_buffer -buffer_cell $sram_clock_root_driver -load_pins [get_pins [get_full_name $repeater]/A] \
            -location $root_location -buffer_name ${macro}_clock_root -net_name ${macro}_clock_root]
        dict set sram_clock_buffers $macro [get_full_name $driver]
        set input [[$block findInst [get_full_name $driver]] findITerm A]
        estimate_parasitics -placement
        set chosen [lindex $chain_nets 0]
        foreach net [lrange $chain_nets 1 end] {
            if {[get_property $clock_pin arrival_max_rise] <= $aim} {
                break
            }
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set chosen $net
        }
        if {[get_property $clock_pin arrival_max_rise] > $aim} {
            fail [format "%s cannot be clocked %.2f ns before its capture registers (%.3f ns): %.3f ns at the chain's top" \
                $macro $sram_clock_advance [earliest_arrival $captures] [get_property $clock_pin arrival_max_rise]]
        }
        lappend sram_clock_rows [list $macro [$chosen getName] $captures]
    }
} else {
    foreach iterm $sram_clock_iterms {
        set macro [[$iterm getInst] getName]
        set clock_pin [get_pins $macro/[[$iterm getMTerm] getName]]
        set captures [capture_clock_pins $macro]
        set aim [expr {[earliest_arrival $captures] - $sram_clock_advance}]
        set sources [tree_nets_above [lindex $captures 0]]

        $iterm connect [odb_net [lindex $sources 0]]
        set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $clock_pin \
            -buffer_name ${macro}_clock -net_name ${macro}_clock]
        dict set sram_clock_buffers $macro [get_full_name $buffer]
        set input [[$block findInst [get_full_name $buffer]] findITerm A]
        estimate_parasitics -placement
        set chosen [lindex $sources 0]
        foreach source [lrange $sources 1 end] {
            if {[get_property $clock_pin arrival_max_rise] <= $aim} {
                break
            }
            $input disconnect
            $input connect [odb_net $source]
            estimate_parasitics -placement
            set chosen $source
        }
        if {[get_property $clock_pin arrival_max_rise] > $aim} {
            fail [format "%s cannot be clocked %.2f ns before its capture registers (%.3f ns): %.3f ns at the clock port's net" \
                $macro $sram_clock_advance [earliest_arrival $captures] [get_property $clock_pin arrival_max_rise]]
        }
        lappend sram_clock_rows [list $macro [get_full_name $chosen] $captures]
    }

}

# A tree net that the SRAM buffers take past the fanout limit, or whose slew at their
# inputs passes the bound that the settings give, gets a second driver of the SRAM clock
# buffer's cell beside its own on the same input, which takes the SRAM buffers over.
proc input_iterms {net} {
    return [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
}
proc tap_slew {net} {
    set worst 0.0
    foreach row $::sram_clock_rows {
        if {[lindex $row 1] eq $net} {
            set pin [get_pins [dict get $::sram_clock_buffers [lindex $row 0]]/A]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $worst
}
set twins 0
estimate_parasitics -placement
foreach net [lsort -unique [lmap row $sram_clock_rows {lindex $row 1}]] {
    set tree_net [$block findNet $net]
    set slow_edge [expr {[info exists sram_clock_tap_slew] && [tap_slew $net] > $sram_clock_tap_slew}]
    if {[llength [input_iterms $tree_net]] <= $cts_cluster_size && !$slow_edge} {
        continue
    }
    set driver [$tree_net getFirstOutput]
    if {$driver eq "NULL"} {
        fail "tree net $net is over the fanout limit and has no driver to copy"
    }
    set driver_inst [$driver getInst]
    set feed [[lindex [lsearch -all -inline -not [lmap iterm [$driver_inst getITerms] \
        {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}] 0] getNet]
    if {[llength [input_iterms $feed]] >= $cts_cluster_size} {
        fail "tree net $net is over the fanout limit and the net above it is full"
    }
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] [$driver_inst getName]_sram]
    $twin setLocation {*}[$driver_inst getLocation]
    $twin setOrient [$driver_inst getOrient]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block ${net}_sram]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $feed
    [$twin findITerm X] connect $twin_net
    foreach row $sram_clock_rows {
        if {[lindex $row 1] ne $net} {
            continue
        }
        set buffer_input [[$block findInst [dict get $sram_clock_buffers [lindex $row 0]]] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $twin_net
    }
    incr twins
}

# offsets as built, after every SRAM is joined
estimate_parasitics -placement
set report [open $out/reports/sram_clock.rpt w]
puts $report [format "%-26s %-24s %9s %9s %9s %9s" sram "tree net" "earliest" "A_CLK" offset planned]
foreach row $sram_clock_rows {
    lassign $row macro source captures
    set capture [earliest_arrival $captures]
    set arrival [get_property [get_pins $macro/A_CLK] arrival_max_rise]
    puts $report [format "%-26s %-24s %9.3f %9.3f %9.3f %9.3f" $macro $source $capture $arrival \
        [expr {$capture - $arrival}] $sram_clock_advance]
}
close $report
