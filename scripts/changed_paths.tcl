source flow/settings.tcl
source scripts/routed_layout.tcl
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)

set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}[sram_libs slow_1p08V_125C]] \
    typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib {*}[sram_libs typ_1p20V_25C]] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib {*}[sram_libs fast_1p32V_m55C]]]

read_routed_layout $::env(PATHS_DEF) $::env(PATHS_SPEF) [dict get $corner_libs $corner]
foreach sdc $::env(PATHS_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

# worst setup and hold through each net that the change touched, a report for the run
# record; the sign-off command judges the slack
set nets [split [string trim [read [open $::env(PATHS_NETS)]]] "\n"]
set report [open $::env(PATHS_OUT) w]
foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts "PATHS-FAIL: no net $name"
        exit 1
    }
    set slacks {}
    foreach kind {max min} {
        set paths [find_timing_paths -through $net -path_delay $kind]
        lappend slacks [expr {[llength $paths] ? [format "%.3f" [get_property [lindex $paths 0] slack]] : "-"}]
    }
    puts $report [format "%-8s %-5s %-32s %8s %8s" $mode $corner $name {*}$slacks]
}
close $report
