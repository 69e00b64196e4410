# share of register data inputs by setup slack at the slow corner, on a routed layout
source flow/settings.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

set bounds {0.5 0.75 1.0 1.1 1.5}
set timed 0
set counts [dict create]
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e20} {
        continue
    }
    incr timed
    foreach bound $bounds {
        if {$slack >= $bound} {
            dict incr counts $bound
        }
    }
}
if {$timed == 0} {
    puts "SLACK-FAIL: no timed register input"
    exit 1
}
puts "timed register inputs $timed"
foreach bound $bounds {
    set count [expr {[dict exists $counts $bound] ? [dict get $counts $bound] : 0}]
    puts [format "slack at least %.2f ns  %6d  %5.1f%%" $bound $count [expr {100.0 * $count / $timed}]]
}
