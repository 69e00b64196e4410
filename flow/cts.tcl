source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(PNR_OUT)
set_thread_count $threads

# The tree is built for the first corner (slow). The fast corner is loaded for its
# hold report.
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $out/5_stitch.odb
read_constraints $::env(PNR_SDC)
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# Where the settings give the SRAMs an advance, their clock pins (the macro pins on the
# clock port's net) leave the tree builder and are joined to the tree after it.
set sram_clock_iterms {}
if {[info exists sram_clock_advance]} {
    set clock_net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_ports clk]]]]
    foreach iterm [$clock_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend sram_clock_iterms $iterm
        }
    }
    foreach iterm $sram_clock_iterms {
        $iterm disconnect
    }
}

# Clusters of eight keep every tree buffer within the kit's fanout limit. No buffer
# distance is given: a distance of 160 um padded every branch to a depth of 30 and a
# latency of 4.5 ns. The make include may add options of the tree builder in use.
set tree_options [expr {[info exists ::env(PNR_CTS_OPTIONS)] ? $::env(PNR_CTS_OPTIONS) : {}}]
if {[info exists cts_leaf_buffer]} {
    lappend tree_options -sink_clustering_buffer $cts_leaf_buffer
}
clock_tree_synthesis -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size {*}$tree_options
set_propagated_clock [all_clocks]

# Where the settings give the root a chain of buffers, the whole register tree starts
# behind it beside the root buffer, and the SRAMs, joined above it, lead their capture
# registers by the chain's delay more than the tree alone allows.
if {[info exists register_tree_root_chain]} {
    set block [ord::get_db_block]
    set port_net [$block findNet [get_full_name [get_nets -of_objects [get_ports clk]]]]
    set root_loads [lmap iterm [$port_net getITerms] {
        expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    if {[llength $root_loads] != 1} {
        fail "the clock port drives [llength $root_loads] pins after the tree, not its root buffer alone"
    }
    set root_location [[$block findInst [file dirname [lindex $root_loads 0]]] getLocation]
    set dbu [$block getDbUnitsPerMicron]
    set root_location [lmap coordinate $root_location {expr {$coordinate / double($dbu)}}]
    set position 0
    set root_chain {}
    foreach cell $register_tree_root_chain {
        set loads [lmap iterm [$port_net getITerms] {
            expr {[$iterm isInputSignal] ? [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] : [continue]}
        }]
        lappend root_chain [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads \
            -location $root_location -buffer_name clk_root_$position -net_name clk_root_$position]]]
        incr position
    }
}

# scan enable tree from the places that the clock tree left, where the settings ask for it
if {[info exists scan_enable_after_tree] && $scan_enable_after_tree} {
    set block [ord::get_db_block]
    source [file dirname [info script]]/netlist_edit.tcl
    source [file dirname [info script]]/scan_enable.tcl
    set report [open $out/reports/cts_scan_enable.rpt w]
    puts $report "scan enable loads   [llength $sinks]"
    puts $report "scan enable tree    $tree_buffers buffers in $level levels ($removed_buffers removed)"
    close $report
}

# port budgets from the mean register arrival
set ::clock_tree_built 1
read_constraints $::env(PNR_SDC)

estimate_parasitics -placement
if {[llength $sram_clock_iterms] > 0} {
    source [file dirname [info script]]/sram_clock.tcl
}
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
tee -variable placement_log {check_placement -verbose}
if {[regexp {violation|not placed|overlap} $placement_log]} {
    fail "placement is not legal"
}

estimate_parasitics -placement
report_cts -out_file $out/reports/cts_tree.rpt
report_clock_skew -digits 3 > $out/reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 -corner slow \
    > $out/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast > $out/reports/cts_hold.rpt
write_stage_report $out/reports/cts.rpt {slow fast}

write_db $out/6_cts.odb
write_def $out/6_cts.def
