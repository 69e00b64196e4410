# Scan enable loads behind the buffers and inverter pairs that synthesis and
# placement gave it. Every load must see scan_en itself, never its complement.
set scan_enable [$block findNet $scan_enable_port]
set sinks {}
set dead_cells {}
set dead_nets {}
set pending [list $scan_enable 0]
while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set output [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
            if {$output ne "NULL"} {
                lappend pending $output [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
                lappend dead_nets $output
            }
            lappend dead_cells $inst
        } elseif {$inverted} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] takes the complement of $scan_enable_port"
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    $iterm disconnect
}
foreach inst [lsort -unique $dead_cells] {
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $dead_nets] {
    odb::dbNet_destroy $net
}
set removed_buffers [llength [lsort -unique $dead_cells]]

# scan enable tree by location
proc cluster {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $points]
    set groups [expr {([llength $points] + $limit - 1) / $limit}]
    set cut [expr {(($groups + 1) / 2) * $limit}]
    return [concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $limit] [cluster [lrange $sorted $cut end] $limit]]
}

set points {}
foreach iterm $sinks {
    lappend points [list $iterm {*}[center [$iterm getInst]]]
}
set level 0
set tree_buffers 0
set tree_nets {}
set cell $scan_enable_leaf_buffer
while {[llength $points] > 1} {
    set next {}
    set index 0
    foreach group [cluster $points $scan_enable_fanout] {
        set sum_x 0
        set sum_y 0
        foreach point $group {
            incr sum_x [lindex $point 1]
            incr sum_y [lindex $point 2]
        }
        set spot [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set buffer [new_inst $cell scan_enable_buffer_${level}_$index $spot]
        set net [new_net scan_enable_${level}_$index]
        lappend tree_nets $net
        [$buffer findITerm X] connect $net
        foreach point $group {
            reconnect [lindex $point 0] $net
        }
        lappend next [list [$buffer findITerm A] {*}$spot]
        incr index
        incr tree_buffers
    }
    set points $next
    set cell $scan_enable_trunk_buffer
    incr level
    if {[info exists scan_enable_level_buffers]} {
        set cell [lindex $scan_enable_level_buffers [expr {min($level, [llength $scan_enable_level_buffers] - 1)}]]
    }
}

# root at the port
set root [[lindex $points 0 0] getInst]
reconnect [lindex $points 0 0] $scan_enable
set port_box [[lindex [$scan_enable getBTerms] 0] getBBox]
set core [$block getCoreArea]
$root setLocation [expr {max([$core xMin], [$port_box xMin])}] [$core yMin]

# Repair in the functional session sees scan_en held at 0, so where the settings ask for
# it the tree is kept out of its reach and stands as built here.
if {[info exists scan_enable_keep_tree] && $scan_enable_keep_tree} {
    foreach net $tree_nets {
        $net setDoNotTouch 1
    }
    foreach net $tree_nets {
        [[driver_of $net] getInst] setDoNotTouch 1
    }
}
