# slow and fast corners on a database whose clock tree is built
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
if {![info exists stage_db]} {
    set stage_db $out/$stage_input.odb
}
read_db $stage_db
set ::clock_tree_built 1
read_constraints $::env(PNR_SDC)
set_propagated_clock [all_clocks]
source $rc_script
