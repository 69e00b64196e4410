# release 5.0: the HD derivative, release 4.0's function for a 1920 x 1080 frame with
# 1024-word window and hole-fill memories, laid out in an outline of its own with release
# 4.0's spare cells, capture mode, scan enable tree and clock measures
source [file dirname [info script]]/outline_power.tcl

# floorplan: new pins on the compact arrangement's sides, since the LEF is new
unset pins_from_def

# memories: W0 to W4, H0 and H1 hold 1024 words, C keeps 512
set sram_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set sram_lefs [lmap master $sram_masters {
    file join $::env(PDK_ROOT) ihp-sg13g2/libs.ref/sg13g2_sram/lef $master.lef
}]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}[sram_libs slow_1p08V_125C]]
set typical_libs [list \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    {*}[sram_libs typ_1p20V_25C]]
set fast_libs [list \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    {*}[sram_libs fast_1p32V_m55C]]

# outline: two columns of four memories as in release 2.0, at 56% from the derivative's
# scan-swapped netlist
set core_size {2519.04 1821.96}
set central_column_min 400.0

# channel heights in microns, before rounding to whole rows; channel E also takes what
# the 512-word C leaves in the east column
set channel_a 240.0
set channel_b 216.9
set channel_d 240.0
set channel_e 216.9

# spare cells: release 3.1's rule of 150 um to the nearest cluster centre, over this
# outline's standard-cell regions
set spare_cluster_count 120

# scan enable: the designed tree is built after the clock tree, from the places that the
# tree stage leaves, so that no clock gate stands far from its leaf
set scan_enable_after_tree 1
