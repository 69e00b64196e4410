# the routed layout with its extraction, read for timing at one corner
proc read_routed_layout {def spef libs} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_def $def
    read_spef $spef
    set ::clock_tree_built 1
}
