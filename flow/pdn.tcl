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

# SRAM grid
# VDD! reaches only the 39 um next to the pin edge, so the Metal5 pitch must put
# power straps there whichever way the macro is turned.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $m5_sram_width -pitch $m5_sram_pitch \
    -spacing [expr {$m5_sram_pitch / 2 - $m5_sram_width}] -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin reached
check_supplies [list $power_net $ground_net]
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net is not connected: $message"
    }
}

write_db $out/3_pdn.odb
write_def $out/3_pdn.def
