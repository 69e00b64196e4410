source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(PNR_OUT)
set_thread_count $threads

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $out/10_eco.odb

# layout checks
check_macros $macro_gap
check_supplies [list $power_net $ground_net]
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net is not connected: $message"
    }
}
tee -variable placement_log {check_placement -verbose}
if {[regexp {violation|not placed|overlap} $placement_log]} {
    fail "placement is not legal"
}
# Netlist readers refuse a cell that has the name of a net.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        fail "instance [$inst getName] has the name of a net"
    }
}
set antenna_count [check_antennas -report_file $out/reports/final_antenna.rpt]
if {$antenna_count > 0} {
    fail "$antenna_count antenna violations"
}

# Extraction drops the router's patches, so the layout is written first.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_extracted_spef $out/final

write_stage_report $out/reports/final.rpt {} [list "antenna violations" $antenna_count]
