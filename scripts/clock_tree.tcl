source flow/settings.tcl
source scripts/routed_layout.tcl
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set out $::env(CLOCK_OUT)

set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}[sram_libs slow_1p08V_125C]] \
    typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib {*}[sram_libs typ_1p20V_25C]] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib {*}[sram_libs fast_1p32V_m55C]]]

# The sign-off limit on clock pin slew, where the constraints set none on clock paths
set typical_limit_ns 0.150

read_routed_layout $::env(CLOCK_DEF) $::env(CLOCK_SPEF) [dict get $corner_libs $corner]

# a limit that the constraints set on clock paths binds at every corner
set limit ""
rename set_max_transition constrained_max_transition
proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        foreach word $args {
            if {[string is double -strict $word]} {
                set ::limit $word
            }
        }
    }
    uplevel 1 [list constrained_max_transition {*}$args]
}
foreach sdc $::env(CLOCK_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

if {$limit ne ""} {
    set source "set_max_transition -clock_path"
} elseif {$corner eq "typ"} {
    set limit $typical_limit_ns
    set source "typical clock pin slew"
} else {
    set source "sign-off limits the typical corner only"
}

# the clock network from the port: clock gates pass it from CLK to GCLK, other
# combinational cells to all their outputs, and the clock pins of registers,
# latches and SRAMs end it
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
    puts "CLOCK-FAIL: no clock port"
    exit 1
}
set pending [list [list [$clock_port getNet] 0]]
set seen_nets {}
set tree_pins {clk}
set sinks {}
set gates {}
while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net gated
    if {[dict exists $seen_nets [$net getName]]} {
        continue
    }
    dict set seen_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        lappend tree_pins $name
        if {[$master isBlock]} {
            lappend sinks [list sram $name $gated]
            continue
        }
        set master_name [$master getName]
        set passes_gated $gated
        if {[string match *lgcp* $master_name]} {
            set passes [list GCLK]
            set passes_gated 1
            dict set gates [$inst getName] 1
        } elseif {[get_property [get_pins $name] is_register_clock]} {
            lappend sinks [list [expr {[regexp {^sg13g2_dl} $master_name] ? "latch" : "register"}] $name $gated]
            continue
        } else {
            set passes {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend passes [[$output getMTerm] getName]
                }
            }
        }
        foreach pin $passes {
            set output [$inst findITerm $pin]
            lappend tree_pins [$inst getName]/$pin
            if {[$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] $passes_gated]
            }
        }
    }
}

# An SRAM clock pin behind a clock gate would get edges only while the gate is open, so
# its reads and writes in the other cycles would be lost.
set gated_srams {}
foreach sink $sinks {
    lassign $sink kind name gated
    if {$kind eq "sram" && $gated} {
        lappend gated_srams $name
    }
}
if {[llength $gated_srams] > 0} {
    puts "CLOCK-FAIL: [llength $gated_srams] SRAM clock pins behind a clock gate: [lrange $gated_srams 0 4]"
    exit 1
}

# every clock net must carry the parasitics of the layout
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> driver] && [lsearch -exact $tree_pins $driver] >= 0} {
        lappend bare $driver
    }
}
if {[llength $bare] > 0} {
    puts "CLOCK-FAIL: [llength $bare] clock nets without parasitics, driven by [lrange $bare 0 4]"
    exit 1
}

# insertion delay and skew of the rising edge, late arrivals with the derates of the constraints
set report [open $out/${mode}_$corner.txt w]
puts $report "mode $mode, corner $corner, [expr {$limit eq {} ? {no slew limit} : [format {slew limit %.0f ps} [expr {$limit * 1000}]]}] ($source)"
set all_arrivals {}
foreach group {register sram} {
    set arrivals {}
    set unclocked {}
    foreach sink $sinks {
        lassign $sink kind name gated
        if {$kind eq $group} {
            set arrival [get_property [get_pins $name] arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                lappend arrivals $arrival
            } else {
                lappend unclocked $name
            }
        }
    }
    if {[llength $arrivals] == 0 || [llength $unclocked] > 0} {
        puts "CLOCK-FAIL: [llength $unclocked] ${group}s with no clock arrival, such as [lrange $unclocked 0 2]"
        exit 1
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-9s %5d sinks  insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        ${group}s [llength $arrivals] $low $high $mean [expr {$high - $low}]]
    lappend all_arrivals {*}$arrivals
}

# Where the layout clocks the SRAMs early on purpose, each offset is read against its
# earliest capture register and held to the plan's band at the slow corner, and the
# SRAMs stay out of the skew.
if {![info exists sram_clock_advance]} {
    puts $report [format "all sinks            skew %.3f ns" \
        [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]]
} else {
    lassign $sram_clock_offset_band lowest highest
    puts $report [format "SRAM offsets, planned %.3f ns, %.3f to %.3f ns at the slow corner" \
        $sram_clock_advance $lowest $highest]
    set outside 0
    foreach sink $sinks {
        lassign $sink kind name gated
        if {$kind ne "sram"} {
            continue
        }
        set macro [file dirname $name]
        set ends [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -flat]
        set captures [get_pins -of_objects [get_cells -of_objects $ends] -filter is_register_clock]
        if {[llength $captures] == 0} {
            puts "CLOCK-FAIL: no capture register found for $macro"
            exit 1
        }
        set earliest [tcl::mathfunc::min {*}[lmap pin $captures {get_property $pin arrival_max_rise}]]
        set offset [expr {$earliest - [get_property [get_pins $name] arrival_max_rise]}]
        puts $report [format "  %-26s earliest capture %.3f ns, offset %.3f ns" $macro $earliest $offset]
        if {$corner eq "slow" && ($offset < $lowest || $offset > $highest)} {
            incr outside
        }
    }
}

# clock gating: registers whose clock passes a gate
set registers 0
set gated_registers 0
foreach sink $sinks {
    lassign $sink kind name gated
    if {$kind eq "register"} {
        incr registers
        incr gated_registers $gated
    }
}
puts $report [format "gating    %5d gates  %d of %d registers behind a gate (%.1f%%)" \
    [dict size $gates] $gated_registers $registers [expr {100.0 * $gated_registers / $registers}]]

# slew at every pin of the tree
set worst 0.0
set worst_pin ""
set over 0
set table [open $out/${mode}_${corner}_slews.txt w]
foreach name [lsort -unique $tree_pins] {
    set pin [expr {$name eq "clk" ? [get_ports clk] : [get_pins $name]}]
    set slew [get_property $pin slew_max]
    puts $table [format "%8.1f ps  %s" [expr {$slew * 1000}] $name]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$limit ne "" && $slew > $limit} {
        incr over
    }
}
close $table
puts $report [format "slew      %5d pins   worst %.1f ps at %s, %d over the limit" \
    [llength [lsort -unique $tree_pins]] [expr {$worst * 1000}] $worst_pin $over]
close $report
if {$over > 0} {
    puts "CLOCK-FAIL: $over clock tree pins over [expr {$limit * 1000}] ps at $corner in $mode"
    exit 1
}
if {[info exists outside] && $outside > 0} {
    puts "CLOCK-FAIL: $outside SRAM clock offsets outside the plan's band at $corner in $mode"
    exit 1
}
