source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(PNR_OUT)
set_thread_count $threads

read_db $out/2_scan.odb
foreach lib $slow_libs {
    read_liberty $lib
}

# supply nets
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Metal5 straps run along the rails, so each is centred between two rails. Over a
# rail it would block the via stacks from that rail to TopMetal1.
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
add_pdn_stripe -grid core -layer Metal5 -width $m5_core_width -pitch $m5_core_pitch \
    -offset [expr {4.5 * $row_height - $m5_core_width / 2}] \
    -spacing [expr {$m5_core_pitch / 2 - $m5_core_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -spacing [expr {$tm1_pitch / 2 - $tm1_width}] -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The rails of the central column end at the macro columns up to 62 um past the last
# TopMetal1 strap of their net. Where the settings ask for it, a Metal4 pair just inside
# each edge of the column ties those ends to the Metal5 straps that cross it.
if {[info exists rail_end_strap_width]} {
    set dbu [$block getDbUnitsPerMicron]
    set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2.0}]
    set west_edge -1e9
    set east_edge 1e9
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] < $core_middle} {
            set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
        } else {
            set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
        }
    }
    set pair_width [expr {2 * $rail_end_strap_width + $rail_end_strap_spacing}]
    set rail_end_pairs [list [expr {$west_edge + $macro_halo + $rail_end_strap_inset}] \
        [expr {$east_edge - $macro_halo - $rail_end_strap_inset - $pair_width}]]
    foreach x $rail_end_pairs {
        add_pdn_stripe -grid core -layer Metal4 -width $rail_end_strap_width -spacing $rail_end_strap_spacing \
            -pitch [expr {2 * $pair_width}] -offset [expr {$x - $core_x}] -number_of_straps 1
    }
    add_pdn_connect -grid core -layers {Metal1 Metal4}
    add_pdn_connect -grid core -layers {Metal4 Metal5}
}

# SRAM grid
# VDD! reaches only the 39 um next to the pin edge, so the Metal5 pitch must put
# power straps there whichever way the macro is turned.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $m5_sram_width -pitch $m5_sram_pitch \
    -spacing [expr {$m5_sram_pitch / 2 - $m5_sram_width}] -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# A pair under a TopMetal1 strap would block that strap's vias to the rails and change
# its ends, which are the supply pins.
if {[info exists rail_end_pairs]} {
    foreach net [list $power_net $ground_net] {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1" || [$wire getDX] > [$wire getDY]} {
                    continue
                }
                foreach x $rail_end_pairs {
                    set left [expr {round(($x - 1.0) * $dbu)}]
                    set right [expr {round(($x + $pair_width + 1.0) * $dbu)}]
                    if {[$wire xMin] < $right && [$wire xMax] > $left} {
                        fail "the rail-end pair at $x um lies under a TopMetal1 strap of $net"
                    }
                }
            }
        }
    }
}

# every supply pin reached
check_supplies [list $power_net $ground_net]
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net is not connected: $message"
    }
}

write_db $out/3_pdn.odb
write_def $out/3_pdn.def
