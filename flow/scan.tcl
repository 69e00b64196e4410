source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(PNR_OUT)
set_thread_count $threads

read_db $out/1_floorplan.odb
foreach lib $slow_libs {
    read_liberty $lib
}

# scan twins for every flop
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    fail "no net $scan_enable_port"
}
array set scan_twin $scan_pairs
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists scan_twin($master_name)]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set orient [$inst getOrient]
    $inst rename ${name}__plain
    set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] $name]
    $twin setOrient $orient
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst

    # hold the scan data pin on the flop's own output until the chains exist
    if {[dict exists $connections Q]} {
        set scan_data [dict get $connections Q]
    } else {
        set scan_data [dict get $connections Q_N]
    }
    [$twin findITerm SCD] connect $scan_data
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match *sdf* [$master getName]]
        && ![string match *slgcp* [$master getName]]} {
        incr plain
        puts "not swapped: [$inst getName] ([$master getName])"
    }
}
if {$plain > 0} {
    fail "$plain registers have no scan twin"
}

set report [open $out/reports/scan.rpt w]
puts $report "flops swapped  $swapped"
close $report
puts "swapped $swapped flops"

write_db $out/2_scan.odb
write_def $out/2_scan.def
