source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(PNR_OUT)
set_thread_count $threads

# the released routed database
set stage_db $::env(PNR_ECO_BASE).odb
source [file dirname [info script]]/open_timed.tcl

# the new cones, from the resynthesized netlist
source $::env(PNR_ECO_CONE)
set block [ord::get_db_block]
set report [open $out/reports/functional_eco.rpt w]

# state before the edits
foreach inst [$block getInsts] {
    set before_master([$inst getName]) [[$inst getMaster] getName]
    set before_place([$inst getName]) [$inst getLocation]
}
set before_pins [pin_signatures]

proc find_iterm {path} {
    set block [ord::get_db_block]
    set slash [string last / $path]
    set inst [$block findInst [string range $path 0 $slash-1]]
    if {$inst eq "NULL"} {
        fail "no instance [string range $path 0 $slash-1] in the database"
    }
    set iterm [$inst findITerm [string range $path $slash+1 end]]
    if {$iterm eq "NULL"} {
        fail "no pin $path in the database"
    }
    return $iterm
}

# a leaf is a register, macro or port of the database, matched by name
proc leaf_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        pin {
            set net [[find_iterm $name] getNet]
            if {$net eq "NULL"} {
                fail "pin $name drives no net"
            }
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                fail "no port $name in the database"
            }
            set net [$bterm getNet]
        }
    }
    return $net
}

# the new cells go beside the changed registers
set x 0
set y 0
foreach root $eco_roots {
    set box [[[find_iterm [lindex $root 0]/D] getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set x [expr {$x / [llength $eco_roots]}]
set y [expr {$y / [llength $eco_roots]}]

# Only the fill cells near the registers give way, so that the rest of the layout,
# fill included, stays as released.
set dbu [$block getDbUnitsPerMicron]
set window [expr {int($eco_fill_window * $dbu)}]
set fill_removed {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
        continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) < $window && abs([$box yMin] - $y) < $window} {
        lappend fill_removed [$inst getName]
        odb::dbInst_destroy $inst
    }
}

# the router follows every edit from here on
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the changed registers let go of their old data nets
set old_nets {}
foreach root $eco_roots {
    lassign $root register pin reference
    set iterm [find_iterm $register/$pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
}

# copy the cones
set db [ord::get_db]
set added_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name source connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added_cells $inst
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [leaf_net $reference]
    }
    puts $report "added $name $master_name (synthesis $source)"
}
foreach root $eco_roots {
    lassign $root register pin reference
    [find_iterm $register/$pin] connect [leaf_net $reference]
}

# sweep the gates that drive nothing now, back from the old data nets
set removed_cells {}
set queue $old_nets
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            lappend queue [$iterm getNet]
        }
    }
    puts $report "removed [$driver getName] [[$driver getMaster] getName]"
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}

# every other cell held
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach inst $added_cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# reroute every net whose pins changed or moved
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before_place($name)] && ($before_place($name) ne [$inst getLocation]
        || $before_master($name) ne [[$inst getMaster] getName])} {
        fail "cell $name moved or changed"
    }
}
set touched [touched_nets $added_cells $before_pins]
set nets_file [open $out/reports/eco_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] "\n"]
close $nets_file
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $report "rerouted $name"
}
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_supplies [list $power_net $ground_net]
detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -or_seed $route_seed -output_drc $out/reports/functional_eco_drc.rpt -verbose 1

set violations [router_violations $out/reports/functional_eco_drc.rpt]
set antenna_count [check_antennas -report_file $out/reports/functional_eco_antenna.rpt]

# Extraction drops the router's patches, so the layout is written first.
write_db $out/10_eco.odb
write_def $out/10_eco.def
read_extracted_spef $out/eco_functional
puts $report [format "after: setup %.3f ns slow, hold %.3f ns slow and %.3f ns fast" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
puts $report "cells added [llength $added_cells], removed [llength $removed_cells], nets rerouted [dict size $touched]"
puts $report "fill cells taken out [llength $fill_removed]: [lsort $fill_removed]"
puts $report "router violations $violations, antenna violations $antenna_count"
close $report
if {$violations > 0} {
    fail "$violations router violations after the ECO"
}
