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
