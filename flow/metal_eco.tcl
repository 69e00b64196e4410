source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(PNR_OUT)
set_thread_count $threads

# release 3.1's routed database
set stage_db $::env(PNR_METAL_BASE).odb
source [file dirname [info script]]/open_timed.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out/reports/metal_eco.rpt w]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name in the database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# state before the change
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_pins [pin_signatures]

# the nets that the change reads
set register [find_inst $metal_register]
set register_d [find_iterm $register D]
set old_d [$register_d getNet]
set sources {}
proc register_q {name} {
    set net [[find_iterm [find_inst $name] Q] getNet]
    if {$net eq "NULL"} {
        fail "register $name drives no net"
    }
    return $net
}

# a gate of the base whose inputs are exactly the given registers' outputs, by its cell's
# function name (and2 for AND2)
proc gate_of {function registers} {
    set wanted {}
    foreach register $registers {
        lappend wanted [[register_q $register] getName]
    }
    set wanted [lsort $wanted]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "sg13g2_${function}_*" [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            } elseif {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {[lsort $inputs] eq $wanted && $output ne "NULL"} {
            lappend found $output
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] $function gates of $registers, one expected"
    }
    return [lindex $found 0]
}

foreach {gate kind inputs} $metal_gates {
    foreach {pin source} $inputs {
        set type [lindex $source 0]
        if {$type eq "q"} {
            dict set sources $source [register_q [lindex $source 1]]
        } elseif {$type ne "gate" && $type ne "old"} {
            dict set sources $source [gate_of $type [lrange $source 1 end]]
        }
    }
}
dict set sources old $old_d

# spare clusters by query: spare_<cluster>_<cell>, with each cluster's centre
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}_(\\d+)_(.+)\$" [$inst getName] -> cluster kind]} {
        dict lappend clusters $cluster [list $kind $inst]
    }
}
if {[dict size $clusters] != $spare_cluster_count} {
    fail "found [dict size $clusters] spare clusters, the plan has $spare_cluster_count"
}

# added wire of a cluster: from its centre to the register and to the nearest pin of each net read
proc nearest_pin {net point} {
    set best {}
    foreach iterm [$net getITerms] {
        set d [distance [centre [[$iterm getInst] getBBox]] $point]
        if {$best eq {} || $d < $best} {
            set best $d
        }
    }
    return $best
}

set costs {}
dict for {cluster members} $clusters {
    set x 0
    set y 0
    foreach member $members {
        lassign [centre [[lindex $member 1] getBBox]] cx cy
        incr x $cx
        incr y $cy
    }
    set point [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    set cost [distance $point [centre [$register getBBox]]]
    dict for {source net} $sources {
        incr cost [nearest_pin $net $point]
    }
    lappend costs [list $cost $cluster $point]
}
set costs [lsort -integer -index 0 $costs]
puts $report "clusters by added wire, centre to the register and to the nearest pin of each net read (um):"
foreach entry [lrange $costs 0 4] {
    lassign $entry cost cluster point
    puts $report [format "  cluster %s at (%.1f, %.1f): %.1f" $cluster [expr {[lindex $point 0] / double($dbu)}] \
        [expr {[lindex $point 1] / double($dbu)}] [expr {$cost / double($dbu)}]]
}

# a cluster given by the run takes the place of the nearest
set cluster [lindex $costs 0 1]
if {[info exists ::env(PNR_METAL_CLUSTER)] && $::env(PNR_METAL_CLUSTER) ne ""} {
    set cluster $::env(PNR_METAL_CLUSTER)
}
if {![dict exists $clusters $cluster]} {
    fail "no spare cluster $cluster"
}
puts $report "cluster used: $cluster"

# every spare taken must still be unused: inputs on its cluster's tie cells, output open
set spares {}
foreach {gate kind inputs} $metal_gates {
    set inst [find_inst ${spare_prefix}_${cluster}_$kind]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            fail "spare [$inst getName] is in use: its output drives [$net getName]"
        }
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                fail "spare [$inst getName] has an open input"
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [[$other getInst] getName]
                }
            }
            if {![string match "${spare_prefix}_${cluster}_tie*" $driver]} {
                fail "spare [$inst getName] is in use: [$iterm getMTerm] is on [$net getName]"
            }
        }
    }
    dict set spares $gate $inst
}

# the router follows every edit from here on
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The spares and their tie nets are held by don't-touch since placement. The used ones
# let go of it, and then of their tie cells.
set tie_nets {}
dict for {gate inst} $spares {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            $net setDoNotTouch 0
            dict set tie_nets [$net getName] $net
            $iterm disconnect
        }
    }
}

# new nets, then the gates' inputs, then the register's D
dict for {gate inst} $spares {
    set net [odb::dbNet_create $block $metal_net_prefix$gate]
    if {$net eq "NULL"} {
        fail "net $metal_net_prefix$gate exists already"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    dict set sources [list gate $gate] $net
}
foreach {gate kind inputs} $metal_gates {
    set inst [dict get $spares $gate]
    foreach {pin source} $inputs {
        set net [dict get $sources $source]
        [find_iterm $inst $pin] connect $net
        puts $report "[$inst getName] $pin: [$net getName]"
    }
}
$register_d disconnect
$register_d connect [dict get $sources [list gate $gate]]
puts $report "[$register getName] D: [[$register_d getNet] getName], was [$old_d getName]"

# a tie net left without loads goes, and its tie cell's output stays open
dict for {name net} $tie_nets {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        puts $report "tie net $name removed: no load left"
        odb::dbNet_destroy $net
    }
}

# no cell placed, moved, resized or removed
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        incr added
        continue
    }
    lassign $before($name) master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
set removed [expr {[array size before] + $added - [llength [$block getInsts]]}]
puts $report "cells added $added, removed $removed, moved $moved, resized $resized"
if {$added + $removed + $moved + $resized > 0} {
    fail "the change touched the base layers: $added added, $removed removed, $moved moved, $resized resized"
}

# Changed nets are routed again. A net that only gained pins keeps its wires, and the
# router adds the branches to them, so that the masks change where the change is. A net
# that lost a pin loses its wires, since they still reach that pin. The nets are routed
# in two passes: first every net that has no wire above the change's top layer, under
# that layer, then the kept nets that have, with every layer open, since the router
# would take off a kept wire that lies above its top layer.
proc above_top {wire top_level} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            return 1
        }
    }
    return 0
}

set top_level [[[[ord::get_db] getTech] findLayer $metal_layer_max] getRoutingLevel]
set touched [touched_nets {} $before_pins]
set passes {1 {} 2 {}}
dict for {name net} $touched {
    set kept [expr {[dict exists $before_pins $name] && [$net getWire] ne "NULL"}]
    if {$kept} {
        set pins [pin_signature $net]
        foreach pin [dict get $before_pins $name] {
            if {[lsearch -exact $pins $pin] < 0} {
                set kept 0
            }
        }
    }
    if {$kept} {
        set pass [expr {[above_top [$net getWire] $top_level] ? 2 : 1}]
        puts $report "to be routed again in pass $pass, wires kept: $name ([llength [$net getITerms]] pins)"
    } else {
        set pass 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts $report "to be routed again in pass $pass: $name ([llength [$net getITerms]] pins)"
    }
    dict lappend passes $pass $name
}
set nets_file [open $out/reports/metal_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] "\n"]
close $nets_file
dict for {pass names} $passes {
    set nets_file [open $out/reports/metal_nets_$pass.txt w]
    puts $nets_file [join [lsort $names] "\n"]
    close $nets_file
}
close $report

write_db $out/metal_edit.odb
write_def $out/metal_edit.def
