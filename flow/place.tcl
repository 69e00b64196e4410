source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(PNR_OUT)
set_thread_count $threads

read_db $out/3_pdn.odb
foreach lib $slow_libs {
    read_liberty $lib
}
read_constraints $::env(PNR_SDC)
source $rc_script
set_dont_use $dont_use

# Synthesis fans its two tie cells out through buffers to every SRAM tie-off.
# Take those buffers out, so that each constant input gets a tie cell of its
# own beside it and no constant net crosses the die.
set block [ord::get_db_block]
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
            continue
        }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[[$iterm getInst] getMaster] getName]
            }
        }
        if {![string match sg13g2_tie* $driver]} {
            continue
        }
        foreach load [$output getITerms] {
            if {[$load getInst] ne $inst} {
                $load disconnect
                $load connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set changed 1
    }
}
puts "removed $removed buffers from tie nets"

# ahead of placement, or its buffering would put the trees back
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# timing-driven when it converges, wire length alone otherwise
set mode timing-driven
if {[catch {global_placement -timing_driven -density $place_density} message]} {
    puts "timing-driven placement failed: $message"
    set mode wirelength
    global_placement -density $place_density
}

# Electrical repair, then setup only: the buffers that placement leaves on long
# select nets can string into chains of small inverters. Hold waits for the tree.
estimate_parasitics -placement
repair_design
repair_timing -setup

# spare cells where the outline asks for them, held in place before legalization
if {[info exists spare_cells]} {
    source [file dirname [info script]]/spares.tcl
}

detailed_placement
global_connect
tee -variable placement_log {check_placement -verbose}
if {[regexp {violation|not placed|overlap} $placement_log]} {
    fail "placement is not legal"
}

set report [open $out/reports/place.rpt w]
puts $report "global placement  $mode"
puts $report "density target    $place_density"
puts $report "tie buffers out   $removed"
close $report

write_db $out/4_place.odb
write_def $out/4_place.def
write_verilog $out/4_place.v
