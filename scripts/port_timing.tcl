source flow/settings.tcl
source scripts/routed_layout.tcl

proc fail {message} {
    puts "PORT-FAIL: $message"
    exit 1
}

foreach name {PORT_DEF PORT_SPEF PORT_LIB PORT_LEF PORT_CORNER PORT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(PORT_CORNER)
set out $::env(PORT_OUT)
set sdc [expr {[info exists ::env(PORT_SDC)] ? $::env(PORT_SDC) : "constraints/dpf_func.sdc"}]
set side [expr {[info exists ::env(PORT_SIDE)] ? $::env(PORT_SIDE) : "routed"}]

set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}[sram_libs slow_1p08V_125C]] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib {*}[sram_libs fast_1p32V_m55C]]]
if {![dict exists $corner_libs $corner]} {
    fail "unknown corner $corner"
}
foreach file [list $::env(PORT_DEF) $::env(PORT_SPEF) $::env(PORT_LIB) $::env(PORT_LEF) $sdc {*}[dict get $corner_libs $corner]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $out
if {$side eq "routed"} {
    file delete $out/port_timing_$corner.txt
}

# port groups: kind and port patterns
set groups {
    stream_in  input  {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast}
    stream_out output {m_axis_* frame_error}
    tready     output {s_axis_tready}
    scan_in    input  {scan_in*}
    scan_out   output {scan_out*}
    reset      reset  {rst_n}
    test       held   {scan_en test_mode}
}

# Figures count from the rising edge of clk at the clk pin, as the constraints bring it
# there. Their driving cells stand before every input on both sides, as in a top that
# reads the model: the one on clk is part of each clock latency, the one on an input
# part of its data delay.
#   setup = data delay + library setup - capture clock latency
#         = period - uncertainty - slack - input arrival, where the input delay counts
#           from the latency of its reference pin
#   hold  = capture clock latency + library hold - data delay
#   clock to output = arrival at the output - launch edge, latest and earliest
# rst_n has a max delay that ignores clock latency. Its path uses the data delay plus
# recovery of that bound, and the same less the capture clock latency is its setup at clk.
proc bit_ports {patterns} {
    set ports {}
    foreach port [get_ports $patterns] {
        if {![regexp {^[^\[]+$|\[\d+\]$} [get_name $port]]} continue
        lappend ports $port
    }
    return [lsort -unique $ports]
}

proc data_delay {path} {
    expr {[$path data_arrival_time] - [[lindex [get_property $path points] 0] arrival]}
}

proc launch_time {path} {
    set tag [[lindex [get_property $path points] 0] tag]
    if {![regexp {(\S+) ([v^]) clk_src} $tag -> clock mark]} {
        fail "no launching clock edge in the tag $tag"
    }
    return [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
}

proc rising_capture {path} {
    expr {[[$path target_clk_edge] transition] eq "^"}
}

# worst figures of one port, in ns, keyed by figure; empty when no path is timed
proc port_figures {port kind} {
    set figures {}
    switch $kind {
        input {
            foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
                if {![$path is_check] || [$path is_latch_check] || ![rising_capture $path]} continue
                set value [expr {([data_delay $path] + [$path margin] - [$path target_clk_delay]) * 1e9}]
                if {![dict exists $figures setup] || $value > [dict get $figures setup]} {
                    dict set figures setup $value
                }
            }
            foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
                if {![$path is_check] || [$path is_latch_check] || ![rising_capture $path]} continue
                set value [expr {([$path target_clk_delay] + [$path margin] - [data_delay $path]) * 1e9}]
                if {![dict exists $figures hold] || $value > [dict get $figures hold]} {
                    dict set figures hold $value
                }
            }
        }
        output {
            foreach {delay figure} {max latest min earliest} {
                foreach path [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                    if {![$path is_output_delay]} continue
                    dict set figures $figure [expr {([$path data_arrival_time] - [launch_time $path]) * 1e9}]
                }
            }
        }
        reset {
            foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
                if {![$path is_path_delay] || [$path target_clk] in {NULL ""}} continue
                set used [expr {([data_delay $path] + [$path margin]) * 1e9}]
                set setup [expr {$used - [$path target_clk_delay] * 1e9}]
                if {![dict exists $figures bound_used] || $used > [dict get $figures bound_used]} {
                    dict set figures bound_used $used
                }
                if {![dict exists $figures setup] || $setup > [dict get $figures setup]} {
                    dict set figures setup $setup
                }
            }
        }
        held {
            foreach path [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
                dict set figures timed 1
            }
        }
    }
    return $figures
}

# {group {port {figure ns}}} of every port of every group
proc all_figures {} {
    set found {}
    foreach {group kind patterns} $::groups {
        set ports [bit_ports $patterns]
        if {![llength $ports]} {
            fail "no port matches $patterns"
        }
        foreach port $ports {
            dict set found $group [get_name $port] [port_figures $port $kind]
        }
    }
    return $found
}

# Liberty side: one instance of the model under the same constraints, derates included.
# The model's checks hold the block's own variation, while its clock-to-output arcs are
# nominal and take the derate of the session that reads them.
if {$side eq "model"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $::env(PORT_LEF)
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_liberty $::env(PORT_LIB)
    set cells [get_lib_cells */$design]
    if {[llength $cells] != 1} {
        fail "[llength $cells] Liberty cells named $design"
    }
    set library [file dirname [get_full_name $cells]]
    if {$library ne "${design}_$corner"} {
        fail "$::env(PORT_LIB) holds the library $library, not ${design}_$corner"
    }

    set buses {}
    set scalars {}
    foreach pin [get_lib_pins $library/$design/*] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
            dict lappend buses $bus $index
            dict set bus_direction $bus $direction
        } elseif {[llength [get_lib_pins -quiet $library/$design/$name\[*\]]] == 0} {
            lappend scalars $name $direction
        }
    }
    set names {}
    set declarations {}
    set connections {}
    foreach {name direction} $scalars {
        lappend names $name
        lappend declarations "  $direction $name;"
        lappend connections ".$name\($name\)"
    }
    dict for {bus indices} $buses {
        set high [tcl::mathfunc::max {*}$indices]
        set low [tcl::mathfunc::min {*}$indices]
        lappend names $bus
        lappend declarations "  [dict get $bus_direction $bus] \[$high:$low\] $bus;"
        lappend connections ".$bus\($bus\)"
    }
    set wrapper $out/port_timing_${corner}_model.v
    set stream [open $wrapper w]
    puts $stream "module ${design}_model ([join $names {, }]);"
    puts $stream [join $declarations "\n"]
    puts $stream "  $design u_block ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${design}_model

    source $sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation

    set stream [open $out/port_timing_${corner}_model.txt w]
    puts $stream [all_figures]
    close $stream
    exit
}

# The model is timed first, by this script in a second session, because a session
# links one design only.
set model_figures $out/port_timing_${corner}_model.txt
file delete $model_figures
set ::env(PORT_SIDE) model
if {[catch {exec [info nameofexecutable] -threads 1 -no_init -exit [info script] >@ stdout 2>@ stderr} message]} {
    fail "timing of the Liberty model failed: $message"
}
set ::env(PORT_SIDE) routed
if {![file readable $model_figures]} {
    fail "timing of the Liberty model wrote no figures"
}
set stream [open $model_figures]
set liberty [read $stream]
close $stream
if {[catch {dict keys $liberty} groups_found] || [lsort $groups_found] ne [lsort [lmap {group kind patterns} $groups {set group}]]} {
    fail "cannot read the figures of the Liberty model in $model_figures"
}

# routed side: the layout with its extraction, as in the timing views
read_routed_layout $::env(PORT_DEF) $::env(PORT_SPEF) [dict get $corner_libs $corner]
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set routed [all_figures]

# table
set figure_names {
    input  {setup setup hold hold}
    output {latest {clock to output max} earliest {clock to output min}}
    reset  {bound_used {max delay: path use} setup {setup at clk}}
}
set lines {}
lappend lines "corner $corner, [file rootname [file tail $sdc]]: ns from the rising edge of clk at its pin, differences Liberty - routed in ps"
lappend lines [format "%-11s %-20s %9s %-18s %9s %-18s %8s %8s %s" group figure Liberty port routed port diff "port diff" port]
set mismatches {}
foreach {group kind patterns} $groups {
    if {$kind eq "held"} {
        foreach {port figures} [dict get $routed $group] {
            if {[dict exists $figures timed] || [dict exists [dict get $liberty $group $port] timed]} {
                lappend mismatches "$port is held by the constraints but timed"
            }
        }
        lappend lines [format "%-11s %-20s %9s %-18s %9s %-18s %8s" $group "not timed" - [join [lsort [dict keys [dict get $routed $group]]] ,] - - -]
        continue
    }

    set untimed {}
    foreach {port figures} [dict get $routed $group] {
        set liberty_timed [expr {[dict exists $liberty $group $port] && [dict size [dict get $liberty $group $port]]}]
        set routed_timed [expr {[dict size $figures] > 0}]
        if {$liberty_timed != $routed_timed} {
            lappend mismatches "$port is timed [expr {$routed_timed ? {in the layout only} : {in the Liberty model only}}]"
        } elseif {!$routed_timed} {
            lappend untimed $port
        }
    }

    foreach {figure label} [dict get $figure_names $kind] {
        set worst {}
        foreach {name source} [list liberty $liberty routed $routed] {
            set best_port ""
            foreach {port figures} [dict get $source $group] {
                if {![dict exists $figures $figure]} continue
                set value [dict get $figures $figure]
                if {![string is double -strict $value]} {
                    fail "$name $group $port $figure is not a number: $value"
                }
                set later [expr {$figure ne "earliest"}]
                if {$best_port eq "" || ($later ? $value > $best : $value < $best)} {
                    set best $value
                    set best_port $port
                }
            }
            if {$best_port eq ""} {
                fail "no timed path for $group $label in the [expr {$name eq {liberty} ? {Liberty model} : {layout}}]"
            }
            dict set worst $name [list $best $best_port]
        }
        lassign [dict get $worst liberty] liberty_value liberty_port
        lassign [dict get $worst routed] routed_value routed_port

        # the largest difference of one port, which the worst of the group can hide
        set widest ""
        foreach {port figures} [dict get $routed $group] {
            if {![dict exists $figures $figure] || ![dict exists $liberty $group $port $figure]} continue
            set difference [expr {([dict get $liberty $group $port $figure] - [dict get $figures $figure]) * 1000}]
            if {$widest eq "" || abs($difference) > abs($widest)} {
                set widest $difference
                set widest_port $port
            }
        }
        if {$widest eq ""} {
            fail "no port of $group has $label on both sides"
        }
        lappend lines [format "%-11s %-20s %9.3f %-18s %9.3f %-18s %8.1f %8.1f %s" $group $label \
            $liberty_value $liberty_port $routed_value $routed_port [expr {($liberty_value - $routed_value) * 1000}] \
            $widest $widest_port]
    }
    if {[llength $untimed]} {
        lappend lines [format "%-11s %s" $group "no timed path on either side: [join $untimed {, }]"]
    }
}
foreach mismatch $mismatches {
    lappend lines "mismatch: $mismatch"
}

set stream [open $out/port_timing_$corner.txt w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {[llength $mismatches]} {
    fail "[llength $mismatches] ports timed on one side only"
}
puts "PORT-TIMING DONE: $out/port_timing_$corner.txt"
