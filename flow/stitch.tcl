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
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file dirname [info script]]/netlist_edit.tcl

# Q net, made where Q is open
proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [new_net scan_q_[$inst getName]]
        $q connect $net
    }
    return $net
}

# head of a register's clock branch
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            fail "clock of [$inst getName] has no driver"
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return [$source getName]
        }
        set net [[$source findITerm A] getNet]
    }
}

# scan flops by clock branch
set scan_masters {}
foreach {plain twin} $scan_pairs {
    lappend scan_masters $twin
}
set flops {}
set sync_first ""
set sync_second ""
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set name [$inst getName]

    # spare flops stay off the chains
    if {[info exists spare_prefix] && [string match ${spare_prefix}_* $name]} {
        continue
    }
    if {[string match $sync_first_stage $name]} {
        set sync_first $inst
    } elseif {[string match $sync_second_stage $name]} {
        set sync_second $inst
    }
    lappend flops $inst
    set branch($inst) [clock_branch $inst]
    lappend members($branch($inst)) $inst
    set location($inst) [center $inst]
}
if {$sync_first eq "" || $sync_second eq ""} {
    fail "no reset synchronizer stages matching $sync_first_stage and $sync_second_stage"
}
if {$branch($sync_first) ne $branch($sync_second)} {
    fail "the reset synchronizer stages are on different clock branches"
}
puts "[llength $flops] scan flops on [array size members] clock branches"

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# start at the south scan ports
set port_box [[$block findBTerm ${scan_in_port}\[0\]] getBBox]
set here [list [$port_box xMin] [$port_box yMin]]

# Branches are visited whole, nearest centroid first, and each branch's flops in
# nearest-neighbour order, so that a chain changes branch as seldom as possible.
foreach name [array names members] {
    set sum_x 0
    set sum_y 0
    foreach inst $members($name) {
        incr sum_x [lindex $location($inst) 0]
        incr sum_y [lindex $location($inst) 1]
    }
    set count [llength $members($name)]
    set centroid($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set branches_left [lsort [array names members]]
set order {}
while {[llength $branches_left] > 0} {
    set best ""
    foreach name $branches_left {
        set gap [distance $here $centroid($name)]
        if {$best eq "" || $gap < $best_gap} {
            set best $name
            set best_gap $gap
        }
    }
    set branches_left [lsearch -all -inline -not -exact $branches_left $best]

    # the second synchronizer stage always follows the first
    set left [lsearch -all -inline -not -exact $members($best) $sync_second]
    while {[llength $left] > 0} {
        set nearest ""
        set nearest_gap 0
        set index 0
        set nearest_index 0
        foreach inst $left {
            set gap [distance $here $location($inst)]
            if {$nearest eq "" || $gap < $nearest_gap} {
                set nearest $inst
                set nearest_gap $gap
                set nearest_index $index
            }
            incr index
        }
        set left [lreplace $left $nearest_index $nearest_index]
        lappend order $nearest
        set here $location($nearest)
        if {$nearest eq $sync_first} {
            lappend order $sync_second
            set here $location($sync_second)
        }
    }
}

# Every chain ends on the configuration register nearest its scan_out pin, because a
# cut can otherwise land on a line-buffer flop that holds SRAM read data, and that is
# unknown after reset until the memories are written.
set chain_end_flops {u_config.shadow_* u_config.active_* u_config.table_word*}
set end_candidates {}
foreach inst $order {
    foreach pattern $chain_end_flops {
        if {[string match $pattern [$inst getName]]} {
            lappend end_candidates $inst
            break
        }
    }
}
if {[llength $end_candidates] < $scan_chain_count} {
    fail "[llength $end_candidates] flops match $chain_end_flops, want $scan_chain_count"
}
set chain_end {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set pin_box [[$block findBTerm ${scan_out_port}\[$chain\]] getBBox]
    set pin [list [$pin_box xMin] [$pin_box yMin]]
    set nearest ""
    foreach inst $end_candidates {
        set gap [distance $pin $location($inst)]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $inst
            set nearest_gap $gap
        }
    }
    lappend chain_end $nearest
    set end_candidates [lsearch -all -inline -not -exact $end_candidates $nearest]
    set order [lsearch -all -inline -not -exact $order $nearest]
}

# equal chain lengths, less the end flop of each
set total [expr {[llength $order] + $scan_chain_count}]
set base [expr {$total / $scan_chain_count}]
set extra [expr {$total % $scan_chain_count}]
set starts {}
set ends {}
set first 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0) - 1}]
    lappend starts $first
    lappend ends [expr {$first + $length - 1}]
    incr first $length
}

# No chain may start or end on the synchronizer. The pair moves on by two places
# until it lies inside a chain.
set index [lsearch -exact $order $sync_first]
while {[lsearch -exact $starts $index] >= 0 || [lsearch -exact $ends $index] >= 0
        || [lsearch -exact $ends [expr {$index + 1}]] >= 0} {
    if {$index + 3 >= [llength $order]} {
        fail "no place for the reset synchronizer inside a chain"
    }
    set order [lreplace $order $index [expr {$index + 3}] \
        [lindex $order [expr {$index + 2}]] [lindex $order [expr {$index + 3}]] $sync_first $sync_second]
    incr index 2
}

# chains and lockup latches
file mkdir $out/views
set view [open $out/views/scan_chains.txt w]
set lockups 0
set chain_order {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members_of_chain [lrange $order [lindex $starts $chain] [lindex $ends $chain]]
    lappend members_of_chain [lindex $chain_end $chain]
    set in_term [$block findBTerm ${scan_in_port}\[$chain\]]
    set out_term [$block findBTerm ${scan_out_port}\[$chain\]]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        fail "no scan ports for chain $chain"
    }
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [new_net ${scan_in_port}\[$chain\]]
        $in_term connect $net
    }
    set previous ""
    set elements {}
    foreach inst $members_of_chain {
        if {$previous ne "" && $branch($previous) ne $branch($inst)} {

            # The latch is open while the launching clock is low, so the next branch
            # captures the bit that its own edge launched, whatever the skew between them.
            set name scan_lockup_${chain}_$lockups
            set latch [new_inst $lockup_cell $name $location($previous)]
            set tie [new_inst $tie_high_cell ${name}_tie $location($previous)]
            set tie_net [new_net ${name}_high]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [new_net ${name}_q]
            [$latch findITerm Q] connect $net
            lappend elements "lockup $name"
            incr lockups
        }
        reconnect [$inst findITerm SCD] $net
        lappend elements "flop [$inst getName]"
        set net [q_net $inst]
        set previous $inst
    }

    # The RTL ties scan_out low, so the tie goes and the chain end drives the port's buffer.
    set port_net [$out_term getNet]
    set driver [driver_of $port_net]
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set old_net [[$buffer findITerm A] getNet]
        reconnect [$buffer findITerm A] $net
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
            set tie [[lindex [$old_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
        }
    } else {
        if {$driver ne ""} {
            set tie [$driver getInst]
            $driver disconnect
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        set buffer [new_inst $scan_out_buffer scan_out_buffer_$chain $location($previous)]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
    }
    $buffer setLocation {*}$location($previous)

    set flop_count [llength $members_of_chain]
    puts $view "chain $chain ${scan_in_port}\[$chain\] ${scan_out_port}\[$chain\] flops $flop_count"
    foreach element $elements {
        puts $view "    [string map {\\ {}} $element]"
    }
    lappend chain_lengths $flop_count
    lappend chain_order $elements
}
close $view

# DEF view of the chains
set def_view [open $out/views/scan_chains.def w]
puts $def_view "VERSION 5.8 ;"
puts $def_view "DIVIDERCHAR \"/\" ;"
puts $def_view "BUSBITCHARS \"\[\]\" ;"
puts $def_view "DESIGN $design ;"
puts $def_view "UNITS DISTANCE MICRONS $dbu ;"
puts $def_view "SCANCHAINS $scan_chain_count ;"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    puts $def_view "- chain_$chain"
    puts $def_view "  + START PIN ${scan_in_port}\[$chain\]"
    puts $def_view "  + ORDERED"
    foreach element [lindex $chain_order $chain] {
        lassign $element kind name
        if {$kind eq "flop"} {
            puts $def_view "    $name ( IN SCD ) ( OUT Q )"
        } else {
            puts $def_view "    $name ( IN D ) ( OUT Q )"
        }
    }
    puts $def_view "  + STOP PIN ${scan_out_port}\[$chain\] ;"
}
puts $def_view "END SCANCHAINS"
puts $def_view "END DESIGN"
close $def_view

# Where the settings ask for it, the scan enable tree is built after the clock tree instead,
# because the clock tree stage moves clock gates away from the leaves built here.
if {![info exists scan_enable_after_tree] || !$scan_enable_after_tree} {
    source [file dirname [info script]]/scan_enable.tcl
}

# port buffers
buffer_ports -inputs -outputs

detailed_placement
tee -variable placement_log {check_placement -verbose}
if {[regexp {violation|not placed|overlap} $placement_log]} {
    fail "placement is not legal"
}

set report [open $out/reports/stitch.rpt w]
puts $report "scan flops          $total"
puts $report "chains              $scan_chain_count"
puts $report "chain lengths       [join $chain_lengths {, }]"
puts $report "clock branches      [array size members]"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    puts $report "chain $chain end         [string map {\\ {}} [[lindex $chain_end $chain] getName]]"
}
puts $report "lockup latches      $lockups"
if {[info exists tree_buffers]} {
    puts $report "scan enable loads   [llength $sinks]"
    puts $report "scan enable tree    $tree_buffers buffers in $level levels ($removed_buffers removed)"
}
close $report

write_db $out/5_stitch.odb
write_def $out/5_stitch.def
