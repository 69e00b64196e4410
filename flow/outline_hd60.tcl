# release 6.0: the HD 60 frames/s grade, release 5.0's function laid out again for
# 7.014 ns in release 5.0's outline with its pins
source [file dirname [info script]]/outline_hd.tcl

# floorplan: release 5.0's pins, shape for shape, from its floorplan DEF
set pins_from_def 1

# clock tree: the 1024-word read takes 7.68 ns late-derated at the slow corner, so the
# SRAMs are clocked well ahead of their capture registers. The register tree starts
# behind a chain of buffers at the root, and each SRAM is clocked from the chain's first
# net through a driver of its own there and a repeater halfway to the macro.
set register_tree_root_chain {sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8}
set sram_clock_root_driver sg13g2_buf_16
set sram_clock_advance 1.80

# the band of the routed offsets at the slow corner: W2's read needs 1.53 ns, and C's
# inputs keep 0.17 ns of setup at 2.20 ns
set sram_clock_offset_band {1.65 2.20}

# spare cells: release 3.1's rule, with 5 um of the distance kept for the clusters'
# legalization, since the central region's grid at the full distance reached 149.9 um
# and left a register 150.4 um from its nearest cluster as placed
set spare_grid_allowance 5.0
set spare_cluster_count 128

# power grid: at 142.56 MHz the rail ends at the central column's east edge dropped
# 0.104% on VDD, over the block's share of 0.1%, so a Metal4 pair ties them to Metal5,
# set in from the edge to clear the TopMetal1 strap of VSS 5 um inside it
set rail_end_strap_width 2.0
set rail_end_strap_spacing 2.0
set rail_end_strap_inset 14.0
