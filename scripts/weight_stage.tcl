source flow/settings.tcl
source scripts/routed_layout.tcl
set out $::env(WEIGHT_OUT)
set period $::env(WEIGHT_PERIOD)
set setup_uncertainty 0.250

read_routed_layout $::env(WEIGHT_DEF) $::env(WEIGHT_SPEF) $slow_libs

proc fail {message} {
    puts "WEIGHT-FAIL: $message"
    exit 1
}

# window registers of the filter and the weight registers of its taps (the names keep
# the DEF's escaped brackets)
set window_clock_pins {}
set weight_data_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^u_jbf\.window_row\\?\[\d+\\?\]\.window_column\\?\[\d+\\?\]\.(disparity|guide)_held\.} $name]} {
        lappend window_clock_pins [get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
    } elseif {[regexp {^u_jbf\.lane_row\\?\[\d+\\?\]\.lane_column\\?\[\d+\\?\]\.lane\.u_tap\.weight\\?\[\d+\\?\]} $name]} {
        lappend weight_data_pins [get_pins $name/D]
    }
}
set window_count [llength $window_clock_pins]
set weight_count [llength $weight_data_pins]
puts "window registers $window_count, weight registers $weight_count"
if {$window_count == 0 || $weight_count == 0} {
    fail "no window or no weight registers found"
}

# The worst setup path of each pair of a window and a weight register, as a dict from
# the pair to what the path is bounded by. Each window register is a start of its own,
# so that an exception on part of the group cannot hide behind a worse path from
# another start. The capture edge is read back from the required time, which still
# holds the reconvergence pessimism's credit: a few picoseconds, or about 0.2 ns where
# the tree starts behind a chain at its root. A multicycle path moves it by a whole
# period and the other edge by half of one, so a quarter period tells them apart.
proc pair_paths {} {
    set pairs {}
    foreach clock_pin $::window_clock_pins {
        set paths [find_timing_paths -from $clock_pin -to $::weight_data_pins -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach path $paths {
            set start [file dirname [get_full_name [get_property $path startpoint]]]
            set end [file dirname [get_full_name [get_property $path endpoint]]]
            set capture [expr {([$path data_required_time] - [$path target_clk_delay] + [$path margin]) * 1e9 \
                + $::setup_uncertainty}]
            dict set pairs [list $start $end] [dict create \
                path_delay [$path is_path_delay] \
                register_check [expr {[$path is_check] && ![$path is_latch_check]}] \
                clocks [list [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]] \
                capture $capture \
                slack [expr {[$path slack] * 1e9}]]
        }
    }
    return $pairs
}

# reference: the clock alone, with shift and test off as in the functional mode, so that
# every pair that logic joins is timed
create_clock -name clk -period $period [get_ports clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set joined [dict keys [pair_paths]]
puts "pairs joined by logic [llength $joined]"
if {[llength $joined] == 0} {
    fail "no window register reaches a weight register"
}

# the constraints under test
foreach sdc $::env(WEIGHT_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]
set timed [pair_paths]

set worst ""
set worst_pair ""
foreach pair $joined {
    lassign $pair start end
    if {![dict exists $timed $pair]} {
        fail "$start to $end is joined by logic but not timed"
    }
    set path [dict get $timed $pair]
    if {[dict get $path path_delay]} {
        fail "$start to $end is bounded by a path delay, not by the clock"
    }
    if {![dict get $path register_check]} {
        fail "$start to $end does not end on a register's setup check"
    }
    if {[dict get $path clocks] ne {clk clk}} {
        fail "$start to $end is not launched and captured by clk"
    }
    set capture [dict get $path capture]
    if {abs($capture - $period) > $period / 4.0} {
        fail "$start to $end is captured at [format %.3f $capture] ns, not one period of $period ns"
    }

    set slack [dict get $path slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pair "$start to $end"
    }
}

set report [open $out/weight_stage.txt w]
puts $report "window registers $window_count, weight registers $weight_count, pairs joined by logic [llength $joined]"
puts $report "every pair timed as a one-cycle setup check on clk, with no path delay or latch"
puts $report "worst slack [format %.3f $worst] ns, $worst_pair"
close $report
report_checks -from $window_clock_pins -to $weight_data_pins -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/weight_stage_path.rpt

if {$worst < 0} {
    fail "worst slack [format %.3f $worst] ns"
}
puts "WEIGHT PASS: [llength $joined] pairs of one cycle, worst slack [format %.3f $worst] ns"
