source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(PNR_OUT)
set mode $::env(PNR_MODE)
set_thread_count $threads

define_corners slow typical fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $typical_libs {
    read_liberty -corner typical $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $out/final.odb
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $::env(PNR_FUNC_SDC) : "constraints/dpf_$mode.sdc"}]
set_propagated_clock [all_clocks]
read_spef -corner slow $out/final_slow.spef
read_spef -corner typical $out/final.spef
read_spef -corner fast $out/final_fast.spef
check_constrained

set summary [open $out/reports/final_$mode.rpt w]
puts $summary [format "%-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner {slow typical fast} {
    report_checks -path_delay max -corner $corner -group_path_count 20 -fields {slew cap fanout} -digits 3 \
        > $out/reports/final_${mode}_${corner}_setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -fields {slew cap fanout} -digits 3 \
        > $out/reports/final_${mode}_${corner}_hold.rpt
    puts $summary [format "%-8s %9.3f ns %9.3f ns %9.3f ns %9.3f ns" $corner \
        [expr {min(0.0, [sta::worst_slack -max -corner $corner])}] [sta::total_negative_slack -max -corner $corner] \
        [expr {min(0.0, [sta::worst_slack -min -corner $corner])}] [sta::total_negative_slack -min -corner $corner]]
}
puts $summary ""
foreach corner {slow typical fast} {
    puts $summary [format "%-8s worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_${mode}_limits.rpt

# SRAM clock balance
if {$mode eq "func"} {
    set balance [open $out/reports/final_func_sram_clock.rpt w]
    puts $balance [format "%-28s %8s %12s %26s" sram "A_CLK" "captures" "capture clock after A_CLK"]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set clock_arrival [get_property [get_pins $name/A_CLK] arrival_max]
        set offsets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                set flop [$load getInst]
                if {$flop ne $inst && [$flop findITerm CLK] ne "NULL"} {
                    lappend offsets [expr {[get_property [get_pins [$flop getName]/CLK] arrival_max] - $clock_arrival}]
                }
            }
        }
        puts $balance [format "%-28s %6.3f ns %12d %11.3f to %.3f ns" $name $clock_arrival [llength $offsets] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    close $balance
}
