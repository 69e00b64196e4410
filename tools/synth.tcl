lassign $argv out_dir kernel_taps rtl_dir sdc memories
if {$rtl_dir eq ""} {
    set rtl_dir rtl
}
if {$sdc eq ""} {
    set sdc constraints/dpf_func.sdc
}

if {$memories eq ""} {
    set memories RM_IHPSG13_1P_512x64_c2_bm_bist
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# libraries, macros last so that the cells set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}

# the platform's barred cells, and scan flops, which are swapped in after the floorplan
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}

read_rtl -top dpf -parameter KERNEL_TAPS=$kernel_taps [lsort [glob $rtl_dir/*.v]]

# every register of the RTL stays, under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart only in name, so that their cells can be counted
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc

# aim 5% beyond the layout's derate, to leave room for placement and the clock tree
set_timing_derate -late 1.10 -cell_delay

# clock gates are placed by hand in the wrappers
set_dont_touch [get_cells -hierarchical *u_cell]

synthesize -stages $out_dir/stages

# report at the constraints' own derate
set_timing_derate -late 1.05 -cell_delay

report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 40 > $out_dir/paths.rpt
report_cell_usage -flat > $out_dir/area.rpt
report_memories > $out_dir/memories.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/dpf.v

# cells by module instance, read back from the flat netlist
set netlist [open $out_dir/dpf.v]
set counts [dict create]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s+\($} $line -> type name]} continue
    set path [expr {[string first . $name] < 0 ? "dpf" : [string range $name 0 [string last . $name]-1]}]
    set kind [expr {[string match RM_* $type] ? "macros" : [regexp {_(s?dfrbpq?|dl\w+)_\d$} $type] ? "flops" : [regexp {^sg13g2_(buf_\d+|tiehi|tielo)$} $type] ? "buffers" : "logic"}]
    dict incr counts "$path $kind"
    set area [expr {$kind eq "macros" ? 0.0 : [get_property [get_lib_cells $type] area]}]
    dict set counts "$path area" [expr {([dict exists $counts "$path area"] ? [dict get $counts "$path area"] : 0.0) + $area}]
}
close $netlist

set report [open $out_dir/instances.rpt w]
puts $report [format "%-40s %8s %8s %8s %8s %7s %12s" instance cells logic flops buffers macros area_um2]
set units [dict create]
foreach path [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
    set row {}
    foreach kind {logic flops buffers macros} {
        lappend row [expr {[dict exists $counts "$path $kind"] ? [dict get $counts "$path $kind"] : 0}]
    }
    set area [dict get $counts "$path area"]
    puts $report [format "%-40s %8d %8d %8d %8d %7d %12.1f" $path [expr [join $row +]] {*}$row $area]
    set unit [lindex [split $path .] 0]
    set sums [expr {[dict exists $units $unit] ? [dict get $units $unit] : {0 0 0 0 0}}]
    dict set units $unit [lmap sum $sums value [list {*}$row $area] {expr {$sum + $value}}]
}
close $report

set report [open $out_dir/units.rpt w]
puts $report "KERNEL_TAPS $kernel_taps"
puts $report [format "%-14s %8s %8s %8s %8s %7s %12s" unit cells logic flops buffers macros area_um2]
set total {0 0 0 0 0}
dict for {unit sums} $units {
    lassign $sums logic flops buffers macros area
    puts $report [format "%-14s %8d %8d %8d %8d %7d %12.1f" $unit [expr {$logic + $flops + $buffers + $macros}] {*}$sums]
    set total [lmap sum $total value $sums {expr {$sum + $value}}]
}
lassign $total logic flops buffers macros area
puts $report [format "%-14s %8d %8d %8d %8d %7d %12.1f" total [expr {$logic + $flops + $buffers + $macros}] {*}$total]
close $report
