source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(PNR_OUT)
set stage $::env(POWER_STAGE)

# typical corner, with the platform's cell library as the sign-off power figure reads it
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty [lindex $typical_libs 1]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $out/$stage.def
if {![regexp {^[1-5]_} $stage]} {
    set ::clock_tree_built 1
}
read_sdc $::env(PNR_SDC)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $rc_script
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

# Activity of the workload, by pin name, from a sign-off run of the same function. Each
# line holds a pin, its transitions a second and the fraction of time it is high. Pins
# that no line names (most gates, the tree's buffers) take the activity that timing
# propagates from the named ones.
set annotated 0
set activity_file [open $::env(POWER_ACTIVITY)]
while {[gets $activity_file line] >= 0} {
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        continue
    }
    set activity([string map {\\ {}} $name]) [list $density $duty]
}
close $activity_file
if {[array size activity] == 0} {
    fail "no activity read from $::env(POWER_ACTIVITY)"
}

# With release 3.2's activity, the ring memories take a quarter of the writes each and
# read in every group as before. Their write enable, data pins and data registers are
# scaled from W1's, their enable keeps its toggles and is high for 3.75 of every 6 cycles
# that it was.
if {[info exists ring_memories] && $::env(POWER_RING_SCALE)} {
    set source_memory u_linebuf.u_w1.u_macro.
    set source_port u_linebuf.port\[1\].
    foreach memory $ring_memories port $ring_ports {
        foreach key [array names activity] {
            lassign $activity($key) density duty
            if {[string first $source_memory $key] == 0} {
                set pin [string range $key [string length $source_memory] end]
                if {$pin eq "A_MEN"} {
                    set duty [expr {$duty * 3.75 / 6}]
                } elseif {$pin eq "A_REN"} {
                    set duty [expr {1 - (1 - $duty) / 4}]
                    set density [expr {$density / 4}]
                } elseif {[regexp {^A_(WEN|DIN)} $pin]} {
                    set duty [expr {$duty / 4}]
                    set density [expr {$density / 4}]
                }
                set ring(u_linebuf.$memory.u_macro.$pin) [list $density $duty]
            } elseif {[string first ${source_port}launch_word $key] == 0} {
                set ring(u_linebuf.$port.[string range $key [string length $source_port] end]) \
                    [list [expr {$density / 4}] $duty]
            } elseif {[string first ${source_port}u_launch_gate $key] == 0} {
                if {[regexp {\.(GCLK|GATE)$} $key]} {
                    set duty [expr {$duty / 4}]
                    set density [expr {$density / 4}]
                }
                set ring(u_linebuf.$port.[string range $key [string length $source_port] end]) \
                    [list $density $duty]
            }
        }
    }
    array set activity [array get ring]
}

set pins 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}

report_power -digits 4 > $out/reports/power_$stage.rpt
report_power -instances [get_cells *] -digits 6 > $out/reports/power_${stage}_instances.rpt
puts "annotated pins $annotated of $pins"

# the tree at the typical corner, against the sign-off's 150 ps at register clock pins
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [all_registers] -filter is_clock] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "worst clock pin slew %.1f ps at %s" [expr {$worst_slew * 1000}] $worst_pin]
puts "power estimate in $out/reports/power_$stage.rpt"
