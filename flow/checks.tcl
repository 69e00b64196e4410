proc fail {message} {
    puts "FLOW-FAIL: $message"
    exit 1
}

proc read_constraints {sdc_files} {
    foreach sdc $sdc_files {
        tee -variable sdc_log [list read_sdc $sdc]
        foreach line [split $sdc_log "\n"] {
            if {[regexp {not found|does nothing|matches nothing} $line]} {
                fail "a constraint in $sdc matches nothing: $line"
            }
        }
    }
}

# every endpoint timed
proc check_constrained {} {
    tee -variable setup_log {check_setup -unconstrained_endpoints -no_clock -verbose}
    if {[regexp {unconstrained endpoint|unclocked} $setup_log]} {
        fail "unconstrained endpoints or unclocked registers"
    }
}

# macros placed, fixed, on the site grid, inside the core and apart
proc check_macros {gap} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {($x0 - [$core xMin]) % $site_width != 0 || ($y0 - [$core yMin]) % $row_height != 0} {
            fail "macro $name is off the placement grid at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]"
        }
        if {$x0 % $grid != 0 || $y0 % $grid != 0} {
            fail "macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name a0 b0 a1 b1
            set apart [expr {max($a0 - $x1, $x0 - $a1, $b0 - $y1, $y0 - $b1)}]
            if {$apart < round($gap * $dbu) - $grid} {
                fail "macros $name and $other_name are [expr {$apart / double($dbu)}] um apart"
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
    if {[llength $boxes] != 8} {
        fail "expected 8 macros, found [llength $boxes]"
    }
}

# every supply pin on a supply net
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [lsearch -exact $nets [$net getName]] < 0} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        fail "$open supply pins are not on $nets"
    }
}

# slack, area and utilization of a stage
proc write_stage_report {path corners {notes {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    set cell_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match sg13g2_fill_* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cell_count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

    set report [open $path w]
    foreach corner $corners {
        set setup [sta::worst_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        puts $report [format "%-8s setup WNS %8.3f ns   TNS %9.3f ns   hold WNS %8.3f ns   TNS %9.3f ns" $corner \
            [expr {min(0.0, $setup)}] [sta::total_negative_slack -max -corner $corner] \
            [expr {min(0.0, $hold)}] [sta::total_negative_slack -min -corner $corner]]
        puts $report [format "%-8s worst setup slack %.3f ns, worst hold slack %.3f ns" $corner $setup $hold]
    }
    puts $report [format "cells, without fill       %d" $cell_count]
    puts $report [format "cell area                 %.0f um2" $cell_area]
    puts $report [format "utilization               %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
    foreach {label value} $notes {
        puts $report [format "%-25s %s" $label $value]
    }
    close $report
}

# global routing overflow
proc routing_overflow {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    set overflow 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        for {set i 0} {$i < $columns} {incr i} {
            for {set j 0} {$j < $rows} {incr j} {
                set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
                if {$excess > 0} {
                    incr overflow [expr {int($excess)}]
                }
            }
        }
    }
    return $overflow
}

# Extraction to STEM.spef, with STEM_slow.spef and STEM_fast.spef beside it. The kit's
# rules are nominal, so the slow and fast corners take 1.12 and 0.88 times nominal
# capacitance (the spread of its other rule sets), set by the unit in the header.
proc write_extracted_spef {stem} {
    global rcx_rules capacitance_spread
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $stem.spef
    foreach {corner scale} $capacitance_spread {
        set source [open $stem.spef]
        set target [open ${stem}_$corner.spef w]
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT 1 PF} $line]} {
                puts $target "*C_UNIT $scale PF"
                break
            }
            puts $target $line
        }
        fcopy $source $target
        close $source
        close $target
    }
}

# extraction read for the slow and fast corners
proc read_extracted_spef {stem} {
    write_extracted_spef $stem
    read_spef -corner slow ${stem}_slow.spef
    read_spef -corner fast ${stem}_fast.spef
}

# the router's violations, none where it wrote no report
proc router_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set drc_file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $drc_file]]
    close $drc_file
    return $count
}

# a net's pins, ports included, for telling which nets an edit changed
proc pin_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc pin_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        dict set signatures [$net getName] [pin_signature $net]
    }
    return $signatures
}

# signal nets on the given cells, and those whose pins differ from the signatures
proc touched_nets {insts signatures} {
    set touched {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $signatures $name] || [dict get $signatures $name] ne [pin_signature $net])} {
            dict set touched $name $net
        }
    }
    return $touched
}

# path class of a setup path, from its start and end names
proc path_class {start end} {
    set unit [lindex [split $end .] 0]
    switch -regexp -- "$start $end" {
        {^u_linebuf\.\S*u_macro/A_(CLK|DOUT\S*) }        { return "SRAM read, line buffer" }
        {^u_holefill\.\S*u_macro/A_(CLK|DOUT\S*) }       { return "SRAM read, hole fill" }
        {/RESET_B$}                                     { return "reset release" }
        {u_macro/A_\w+(\[\d+\])?$}                      { return "SRAM input" }
        {^\S+ u_jbf\.lane_row\S*\.u_tap\.weight}         { return "weight stage" }
        {^\S+ u_linebuf\.\S*launch_word}                 { return "line-buffer word" }
        {^\S+ [^./]+$}                                   { return "output port" }
        {^[^./]+ }                                       { return "input port" }
    }
    return "other, $unit"
}

# setup endpoints with less than bound of slack at a corner, by path class
proc write_endpoint_classes {path corner bound} {
    set classes [dict create]
    set paths [find_timing_paths -path_delay max -corner $corner -slack_max $bound \
        -group_path_count 1000000 -endpoint_path_count 1]
    foreach timing_path $paths {
        set start [get_full_name [get_property $timing_path startpoint]]
        set end [get_full_name [get_property $timing_path endpoint]]
        set slack [get_property $timing_path slack]
        set class [path_class [string map {\\ {}} $start] [string map {\\ {}} $end]]
        if {![dict exists $classes $class]} {
            dict set classes $class [list 0 $slack $end]
        }
        lassign [dict get $classes $class] count worst worst_end
        if {$slack < $worst} {
            set worst $slack
            set worst_end $end
        }
        dict set classes $class [list [expr {$count + 1}] $worst $worst_end]
    }
    set report [open $path w]
    puts $report [format "setup endpoints under %.3f ns at the %s corner: %d" $bound $corner [llength $paths]]
    puts $report [format "%-26s %7s %10s  %s" class count worst "worst endpoint"]
    foreach class [lsort [dict keys $classes]] {
        lassign [dict get $classes $class] count worst worst_end
        puts $report [format "%-26s %7d %7.3f ns  %s" $class $count $worst $worst_end]
    }
    close $report
}
