source flow/settings.tcl
source scripts/routed_layout.tcl
set corner $::env(SRAM_CORNER)
set libs [dict get [dict create slow $slow_libs typ $typical_libs fast $fast_libs] $corner]
read_routed_layout $::env(SRAM_DEF) $::env(SRAM_SPEF) $libs
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]

proc worst {pins property} {
    set value 1e30
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "INF" && $slack < 1e20} {
            set value [expr {min($value, $slack)}]
        }
    }
    if {$value >= 1e20} {
        puts "SRAM-PATHS-FAIL: no timed path at [get_full_name [lindex $pins 0]]"
        exit 1
    }
    return $value
}

set macros [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
if {[llength $macros] == 0} {
    puts "SRAM-PATHS-FAIL: no SRAM in the layout"
    exit 1
}
set out [open $::env(SRAM_OUT) w]
puts $out "corner $corner, period [get_property [get_clocks clk] period] ns, [file tail $::env(SRAM_DEF)]"
puts $out [format "%-26s %-7s %7s %7s %7s %8s %8s %8s %8s" sram words A_CLK capture offset \
    "read su" "read ho" "in su" "in ho"]
foreach macro $macros {
    set master [get_property [get_cells $macro] ref_name]
    set words [expr {[string match *1024x64* $master] ? 1024 : 512}]
    set reads [get_pins $macro/A_DOUT*]
    set inputs [get_pins [lmap name {A_ADDR* A_DIN* A_BM* A_WEN A_REN A_MEN} {string cat $macro/ $name}]]
    set ends [get_fanout -from $reads -endpoints_only -flat]
    set clocks [get_pins -of_objects [get_cells -of_objects $ends] -filter is_register_clock]
    set capture 1e30
    foreach pin $clocks {
        set capture [expr {min($capture, [get_property $pin arrival_max_rise])}]
    }
    set clock [get_property [get_pins $macro/A_CLK] arrival_max_rise]
    puts $out [format "%-26s %-7d %7.3f %7.3f %7.3f %+8.3f %+8.3f %+8.3f %+8.3f" $macro $words $clock $capture \
        [expr {$capture - $clock}] [worst $reads slack_max] [worst $reads slack_min] \
        [worst $inputs slack_max] [worst $inputs slack_min]]
}
close $out
