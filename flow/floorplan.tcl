source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(PNR_OUT)
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(PNR_NETLIST)
link_design $design
read_constraints $::env(PNR_SDC)

# area of the scan-swapped netlist
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set scan_twin $scan_pairs
set cell_count 0
set flop_count 0
set cell_area 0.0
set scan_cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[info exists scan_twin([$master getName])]} {
        incr flop_count
        set twin [$db findMaster $scan_twin([$master getName])]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set scan_cell_area [expr {$scan_cell_area + $area}]
}

# outline from utilization and aspect
foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
# The frozen outline came from utilization and aspect; the report keeps that
# derivation beside the core that each outline fixes.
if {[info exists utilization]} {
    set core_area [expr {($scan_cell_area + $macro_area) / $utilization}]
    set core_height [expr {sqrt($core_area / $aspect_target)}]
    set core_height [expr {ceil($core_height / $row_height) * $row_height}]
    set core_width [expr {$core_area / $core_height}]
    set core_width [expr {round($core_width / $site_width) * $site_width}]
}
lassign $core_size core_width core_height
set aspect [expr {$core_width / $core_height}]
if {$aspect < $aspect_min || $aspect > $aspect_max} {
    fail "core aspect $aspect is outside $aspect_min to $aspect_max"
}

# two macro columns at the core's west and east edges, and the filter between them
set sram [$db findMaster [lindex $sram_masters 0]]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set central_width [expr {$core_width - 2 * $sram_width - 2 * $macro_halo}]
if {$central_width < $central_column_min} {
    fail "central column of $central_width um is below $central_column_min um"
}

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros by master and name
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    if {![regexp $sram_regex [$inst getName] -> unit memory]} {
        fail "macro [$inst getName] does not match $sram_regex"
    }
    dict set macros u_$unit.u_$memory [$inst getName]
}
foreach key [concat $west_column $east_column] {
    if {![dict exists $macros $key]} {
        fail "no memory instance for $key"
    }
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# macro columns and channels of the outline
set x0 $core_margin_x
set y0 $core_margin_y
set east_x [expr {$x0 + [snap_down [expr {$core_width - $sram_width}] $site_width]}]
source [file dirname [info script]]/macros_$macro_arrangement.tcl

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macros $macro_gap

# rows stop at the halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins toward their channels
set middle [expr {$x0 + $sram_width + $central_width / 2 + $macro_halo}]
set south_region "bottom:[expr {$middle - $south_pin_span / 2}]-[expr {$middle + $south_pin_span / 2}]"
if {![info exists pins_from_def]} {
    set_io_pin_constraint -pin_names [get_ports $west_pins] -region $west_region
    set_io_pin_constraint -pin_names [get_ports $east_pins] -region $east_region
    set_io_pin_constraint -pin_names [get_ports $south_pins] -region $south_region
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
    # every pin taken over, layer, place and size, from an earlier layout's DEF
    set def_file [open $::env(PNR_PIN_DEF)]
    set def_text [read $def_file]
    close $def_file
    regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units
    regexp {\nPINS \d+ ;(.*)\nEND PINS} $def_text -> pin_text
    set taken 0
    foreach {- name layer left bottom right top origin_x origin_y} [regexp -all -inline -- \
        {- (\S+) \+ NET[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} \
        $pin_text] {
        place_pin -pin_name $name -layer $layer -placed_status \
            -location [list [expr {($origin_x + ($left + $right) / 2.0) / $def_units}] \
                [expr {($origin_y + ($bottom + $top) / 2.0) / $def_units}]] \
            -pin_size [list [expr {($right - $left) / double($def_units)}] [expr {($top - $bottom) / double($def_units)}]]
        incr taken
    }
    if {$taken != [llength [$block getBTerms]]} {
        fail "$taken of [llength [$block getBTerms]] pins found in $::env(PNR_PIN_DEF)"
    }
}

set channel_file [open $out/channels.tcl w]
puts $channel_file "set channels {$channels}"
close $channel_file

# outline report
set report [open $out/reports/floorplan.rpt w]
puts $report [format "cells                    %d" $cell_count]
puts $report [format "flops swapped for scan   %d" $flop_count]
puts $report [format "cell area, synthesized   %.0f um2" $cell_area]
puts $report [format "cell area, scan-swapped  %.0f um2" $scan_cell_area]
puts $report [format "macro area               %.0f um2" $macro_area]
if {[info exists utilization]} {
    puts $report [format "utilization target       %.3f" $utilization]
    puts $report [format "core area needed         %.0f um2" $core_area]
}
puts $report [format "core                     %.2f x %.2f um" $core_width $core_height]
puts $report [format "core area                %.0f um2" [expr {$core_width * $core_height}]]
puts $report [format "utilization              %.4f" [expr {($scan_cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "aspect (width/height)    %.3f" $aspect]
puts $report [format "die                      %.2f x %.2f um" $die_width $die_height]
foreach line $stack_report {
    puts $report $line
}
puts $report [format "central column           %.2f um" $central_width]
dict for {name box} $channels {
    puts $report [format "channel %-8s         %.2f %.2f %.2f %.2f" $name {*}$box]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "macro %-28s %s %.2f %.2f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
close $report

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
