# Spare cells for metal-only changes, in clusters on a grid over the standard-cell area.
# Sourced by the placement stage between global and detailed placement, with the
# settings and the placed database loaded.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]

# macro keep-outs
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# vertical slabs between macro edges, each with the spans that no macro covers
set edges [list [$core xMin] [$core xMax]]
foreach box $keepouts {
    foreach x [list [lindex $box 0] [lindex $box 2]] {
        if {$x > [$core xMin] && $x < [$core xMax]} {
            lappend edges $x
        }
    }
}
set edges [lsort -integer -unique $edges]
set slabs {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set free [list [list [$core yMin] [$core yMax]]]
    foreach box $keepouts {
        lassign $box box_left box_bottom box_right box_top
        if {$box_left >= $right || $box_right <= $left} {
            continue
        }
        set cut {}
        foreach span $free {
            lassign $span low high
            if {$box_bottom > $low} {
                lappend cut [list $low [expr {min($high, $box_bottom)}]]
            }
            if {$box_top < $high} {
                lappend cut [list [expr {max($low, $box_top)}] $high]
            }
        }
        set free $cut
    }
    lappend slabs [list $left $right $free]
}

# neighbouring slabs with the same spans make one region
set regions {}
set open {}
foreach slab $slabs {
    lassign $slab left right free
    set still_open {}
    foreach span $free {
        dict set still_open $span [expr {[dict exists $open $span] ? [dict get $open $span] : $left}]
    }
    dict for {span start} $open {
        if {![dict exists $still_open $span]} {
            lappend regions [list $start [lindex $span 0] $left [lindex $span 1]]
        }
    }
    set open $still_open
}
dict for {span start} $open {
    lappend regions [list $start [lindex $span 0] [$core xMax] [lindex $span 1]]
}

# Each region gets the fewest clusters in a regular grid for which no point of the
# region is farther from a cluster centre than the distance that the settings allow.
set limit [expr {($spare_distance - ([info exists spare_grid_allowance] ? $spare_grid_allowance : 0.0)) * $dbu}]
set smallest [expr {$spare_region_min * $dbu}]
set centres {}
set report [open $::env(PNR_OUT)/reports/spares.rpt w]
foreach region [lsort -index 0 -integer [lsort -index 1 -integer $regions]] {
    lassign $region x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$width < $smallest || $height < $smallest} {
        continue
    }
    set best ""
    for {set columns 1} {$columns <= 64} {incr columns} {
        set left_over [expr {$limit - $width / (2.0 * $columns)}]
        if {$left_over <= 0} {
            continue
        }
        set rows_needed [expr {max(1, int(ceil($height / (2.0 * $left_over))))}]
        if {$best eq "" || $columns * $rows_needed < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows_needed]
        }
    }
    lassign $best columns rows_needed
    puts $report [format "region %8.2f %8.2f %8.2f %8.2f um  %d x %d clusters, farthest point %.1f um" \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
        $columns $rows_needed [expr {($width / (2.0 * $columns) + $height / (2.0 * $rows_needed)) / $dbu}]]
    for {set row 0} {$row < $rows_needed} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend centres [list [expr {$x0 + ($column + 0.5) * $width / $columns}] \
                [expr {$y0 + ($row + 0.5) * $height / $rows_needed}] $x0 $y0 $x1 $y1]
        }
    }
}
if {[llength $centres] != $spare_cluster_count} {
    fail "the grid gives [llength $centres] spare clusters, the plan $spare_cluster_count"
}

# masters, the inputs that each cluster ties and its tie cells
set masters {}
set input_count 0
foreach name $spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        fail "no cell $name"
    }
    lappend masters $master
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni [list CLK {*}$spare_high_pins]} {
            incr input_count
        }
    }
}
set tie_master [$db findMaster $spare_tie_cell]
set tie_high_master [$db findMaster $spare_tie_high_cell]
set tie_count [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set cluster_width [expr {$tie_count * [$tie_master getWidth] + [$tie_high_master getWidth]}]
foreach master $masters {
    incr cluster_width [$master getWidth]
}

set clock_net [[$block findBTerm clk] getNet]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set placed {}
set index 0
foreach centre $centres {
    lassign $centre centre_x centre_y x0 y0 x1 y1

    # the row nearest the centre that holds the whole cluster inside the region
    set left [expr {int(round($centre_x - $cluster_width / 2.0))}]
    set left [expr {max($x0, min($left, $x1 - $cluster_width))}]
    set chosen ""
    foreach row $rows {
        set box [$row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMin] > $left || [$box xMax] < $left + $cluster_width} {
            continue
        }
        set gap [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
        if {$chosen eq "" || $gap < $chosen_gap} {
            set chosen $row
            set chosen_gap $gap
        }
    }
    if {$chosen eq ""} {
        fail "no row for spare cluster $index near ([expr {$centre_x / $dbu}], [expr {$centre_y / $dbu}])"
    }
    lassign [$chosen getOrigin] row_x row_y
    set x [expr {$row_x + (($left - $row_x + $site_width - 1) / $site_width) * $site_width}]

    # spares, each input on a tie cell of the cluster
    set cells {}
    set inputs {}
    set high_inputs {}
    foreach master $masters {
        set name [format "%s_%02d_%s" $spare_prefix $index [regsub {^sg13g2_} [$master getName] {}]]
        set inst [odb::dbInst_create $block $master $name]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
                continue
            } elseif {[$mterm getName] in $spare_high_pins} {
                lappend high_inputs $iterm
            } else {
                lappend inputs $iterm
            }
        }
    }
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set name [format "%s_%02d_tie_%d" $spare_prefix $index $tie]
        set inst [odb::dbInst_create $block $tie_master $name]
        set net [odb::dbNet_create $block ${name}_low]
        [$inst findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $inst
    }
    set name [format "%s_%02d_tie_high" $spare_prefix $index]
    set inst [odb::dbInst_create $block $tie_high_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm L_HI] connect $net
    foreach iterm $high_inputs {
        $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $inst

    # one row, abutted, held where they stand; every cell but the flop kept from
    # sizing and removal, since the tree builder must be free to clock the flop
    foreach inst $cells {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
        $inst setOrient [$chosen getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
    set first [[lindex $cells 0] getLocation]
    puts $report [format "cluster %02d at %8.2f %8.2f um, %d cells" $index \
        [expr {[lindex $first 0] / double($dbu)}] [expr {[lindex $first 1] / double($dbu)}] [llength $cells]]
    incr index
}
puts $report "spares [expr {$index * [llength $masters]}] in $index clusters, tie cells [expr {$index * ($tie_count + 1)}]"
close $report
puts "placed [expr {$index * [llength $masters]}] spare cells in $index clusters"
