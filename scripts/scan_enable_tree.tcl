# The scan enable tree of a routed layout in the capture mode: the buffers from the
# scan_en port to the scan flops and clock gates, level by level, the latest arrival at
# a sink after the loads of the port's net and the worst slew in the tree and at its sinks. It is a record
# of the tree (release 4.0's designed tree against release 3.1's repair strings). It fails
# where it cannot measure, and, where SCAN_ENABLE_FAR_FAIL is set (release 5.0, whose tree
# is built after the clock tree), where a sink stands farther than 500 um from its driver.
source flow/settings.tcl
source scripts/routed_layout.tcl
set out $::env(SCAN_ENABLE_OUT)

proc fail {message} {
    puts "SCAN-ENABLE-FAIL: $message"
    exit 1
}

read_routed_layout $::env(SCAN_ENABLE_DEF) $::env(SCAN_ENABLE_SPEF) $slow_libs
read_sdc $::env(SCAN_ENABLE_SDC)

proc worst {pin kind} {
    return [expr {max([get_property $pin ${kind}_max_rise], [get_property $pin ${kind}_max_fall])}]
}

set root_net [get_nets -quiet scan_en]
if {$root_net eq ""} {
    fail "no net scan_en"
}
# arrivals are taken from the loads of the port's net, the first pins of the tree
set root_loads [get_pins -quiet -of_objects $root_net -filter "direction == input"]
if {[llength $root_loads] == 0} {
    fail "scan_en drives nothing"
}
set root_arrival {}
foreach pin $root_loads {
    lappend root_arrival [worst $pin arrival]
}
set root_arrival [tcl::mathfunc::min {*}$root_arrival]

# walk the tree from the port, through buffers, inverters and delay cells (repair may
# have put either on it), level by level
set pending [list [list $root_net 0 ""]]
set buffers 0
set levels 0
array set per_level {}
array set per_master {}
set single_load 0
set sinks {}
set sink_drivers {}
set tree_slew 0.0
set tree_slew_pin ""
while {[llength $pending] > 0} {
    set next {}
    foreach item $pending {
        lassign $item net level driver
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        foreach pin $loads {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                incr buffers
                set depth [expr {$level + 1}]
                set levels [expr {max($levels, $depth)}]
                incr per_level($depth)
                incr per_master($master)
                set slew [worst $pin slew]
                if {$slew > $tree_slew} {
                    set tree_slew $slew
                    set tree_slew_pin [get_full_name $pin]
                }
                set output [get_pins -of_objects $cell -filter "direction == output"]
                set out_net [get_nets -of_objects $output]
                if {[llength [get_pins -quiet -of_objects $out_net -filter "direction == input"]] == 1} {
                    incr single_load
                }
                lappend next [list $out_net $depth $cell]
            } else {
                lappend sinks $pin
                lappend sink_drivers $driver
            }
        }
    }
    set pending $next
}

if {[llength $sinks] == 0} {
    fail "scan_en reaches no sink"
}

set flops 0
set gates 0
set other 0
array set latest {flop 0.0 gate 0.0 other 0.0}
array set latest_pin {flop "" gate "" other ""}
set sink_slew 0.0
set sink_slew_pin ""
# distance from the driving buffer to each sink, from the cells' places (um, Manhattan)
proc place_of {cell} {
    set inst [sta::sta_to_db_inst $cell]
    set box [$inst getBBox]
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}
set far_limit 500.0
array set far {flop 0 gate 0 other 0}
array set farthest {flop 0.0 gate 0.0 other 0.0}
foreach pin $sinks driver $sink_drivers {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_sdf* $master]} {
        incr flops
        set kind flop
    } elseif {[string match sg13g2_slgcp* $master]} {
        incr gates
        set kind gate
    } else {
        incr other
        set kind other
    }
    if {$driver ne ""} {
        lassign [place_of [get_cells -of_objects $pin]] x y
        lassign [place_of $driver] dx dy
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > $far_limit} {
            incr far($kind)
        }
        set farthest($kind) [expr {max($farthest($kind), $distance)}]
    }
    set arrival [worst $pin arrival]
    if {$arrival > $latest($kind)} {
        set latest($kind) $arrival
        set latest_pin($kind) [get_full_name $pin]
    }
    set slew [worst $pin slew]
    if {$slew > $sink_slew} {
        set sink_slew $slew
        set sink_slew_pin [get_full_name $pin]
    }
}

set fh [open $out w]
puts $fh "scan enable tree, capture mode, slow corner"
puts $fh [format "buffers                  %d in %d levels" $buffers $levels]
set level_text {}
for {set level 1} {$level <= $levels} {incr level} {
    lappend level_text "$level: $per_level($level)"
}
puts $fh "buffers by level         [join $level_text {, }]"
set master_text {}
foreach master [lsort [array names per_master]] {
    lappend master_text "$master $per_master($master)"
}
puts $fh "buffers by cell          [join $master_text {, }]"
puts $fh [format "buffers with one load    %d" $single_load]
puts $fh [format "sinks                    %d: %d scan flops, %d clock gates, %d others" [llength $sinks] $flops $gates $other]
foreach {kind label} {flop "scan flop" gate "clock gate"} {
    if {$latest_pin($kind) ne ""} {
        puts $fh [format "latest at a %-12s %.3f ns after the port's net, at %s" $label [expr {$latest($kind) - $root_arrival}] $latest_pin($kind)]
    }
}
foreach {kind label} {flop "scan flops" gate "clock gates"} {
    puts $fh [format "%-24s %d over %.0f um from their driver, the farthest %.0f um" $label $far($kind) $far_limit $farthest($kind)]
}
puts $fh [format "worst slew at a sink     %.3f ns, at %s" $sink_slew $sink_slew_pin]
puts $fh [format "worst slew in the tree   %.3f ns, at %s" $tree_slew $tree_slew_pin]
close $fh

if {[info exists ::env(SCAN_ENABLE_FAR_FAIL)] && $::env(SCAN_ENABLE_FAR_FAIL) ne ""} {
    set far_sinks [expr {$far(flop) + $far(gate) + $far(other)}]
    if {$far_sinks > 0} {
        fail "$far_sinks sinks over $far_limit um from their driver"
    }
}
