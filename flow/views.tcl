source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(VIEWS_OUT)
set view $::env(VIEW)

# corners of the hand-off
set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}[sram_libs slow_1p08V_125C]] \
    typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib {*}[sram_libs typ_1p20V_25C]] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib {*}[sram_libs fast_1p32V_m55C]]]

# The kit's extraction rules are nominal. The slow and fast corners scale every capacitance
# by 1.12 and 0.88 in the SPEF header, which is the spread that the sign-off timing applies.
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

read_db $::env(VIEWS_DB)

# abstract and netlist
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out/dpf.lef
    set fill_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
                lappend fill_masters [$master getName]
            }
        }
    }
    write_verilog -remove_cells $fill_masters $out/dpf.v
    exit
}

# parasitics, one extraction written once for each corner
if {$view eq "spef"} {
    extract_parasitics -ext_model_file $rc_rules
    file mkdir $out/spef
    write_spef $out/spef/nominal.spef
    set stream [open $out/spef/nominal.spef]
    set text [read $stream]
    close $stream
    if {![regexp {\*C_UNIT 1 PF} $text]} {
        fail "extraction wrote no capacitance unit of 1 PF"
    }
    dict for {corner scale} $capacitance_scale {
        set stream [open $out/spef/dpf_$corner.spef w]
        puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $stream
    }
    file delete $out/spef/nominal.spef
    exit
}

# timed views: one corner and one mode a session
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_spef $out/spef/dpf_$corner.spef
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

if {$view eq "sdc"} {
    file mkdir $out/sdc
    write_sdc -digits 4 $out/sdc/dpf_$mode.sdc
    exit
}

# the functional model of a corner is dpf_CORNER, a test mode's dpf_MODE_CORNER
if {$view eq "liberty"} {
    file mkdir $out/lib
    set library [expr {$mode eq "func" ? "dpf_$corner" : "dpf_${mode}_$corner"}]
    write_timing_model -library_name $library -cell_name dpf $out/lib/$library.lib
    exit
}

if {$view eq "timing"} {
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    file mkdir $out/reports
    set base $out/reports/${mode}_$corner
    set report [open $base.rpt w]
    puts $report "mode $mode, corner $corner"
    puts $report [format "worst setup slack  %.3f ns" [sta::worst_slack -max]]
    puts $report [format "setup TNS          %.3f ns" [sta::total_negative_slack -max]]
    puts $report [format "worst hold slack   %.3f ns" [sta::worst_slack -min]]
    puts $report [format "hold TNS           %.3f ns" [sta::total_negative_slack -min]]
    close $report
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > ${base}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > ${base}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > ${base}_electrical.rpt

    # the worst SRAM read path, out of the read data pins of the eight macros
    set read_pins {}
    foreach master $sram_masters {
        lappend read_pins {*}[get_pins -of_objects [get_cells * -filter "ref_name == $master"] -filter "direction == output"]
    }
    if {[llength $read_pins] == 0} {
        fail "no SRAM read pins"
    }
    report_checks -path_delay max -through $read_pins -fields {slew cap fanout} -digits 3 > ${base}_sram_read.rpt

    # the worst paths from the input ports and to the output ports, against their budgets
    report_checks -path_delay min_max -from [all_inputs] -fields {slew cap fanout} -digits 3 > ${base}_inputs.rpt
    report_checks -path_delay min_max -to [all_outputs] -fields {slew cap fanout} -digits 3 > ${base}_outputs.rpt

    # in capture, scan_en's worst paths to the scan flops and to the clock gates
    if {$mode eq "capture"} {
        set gate_pins {}
        foreach gate [get_cells * -filter "ref_name == $clock_gate_cell"] {
            lappend gate_pins [get_pins [get_full_name $gate]/SCE]
        }
        report_checks -path_delay min_max -from [get_ports scan_en] -fields {slew cap fanout} -digits 3 \
            > ${base}_scan_en.rpt
        report_checks -path_delay min_max -from [get_ports scan_en] -to $gate_pins -fields {slew cap fanout} -digits 3 \
            > ${base}_scan_en_gates.rpt
    }
    exit
}

fail "unknown view $view"
