# release 3.1: the 120 frames/s grade with spare cells and a timed scan capture, laid out
# again in the compact outline with its pins
source [file dirname [info script]]/outline_120fps.tcl

# spare cells, one of each in a cluster, placed after global placement
set spare_prefix spare
set spare_cells {
    sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_o21ai_1
    sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_buf_8 sg13g2_sdfrbp_1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8

# The flop's reset is tied inactive: held in reset, its clock arc is disabled and the
# flop would leave the tree.
set spare_tie_high_cell sg13g2_tiehi
set spare_high_pins {RESET_B}

# farthest point of the standard-cell area from a cluster centre (um, along the axes),
# and the smallest region that gets clusters
set spare_distance 150.0
set spare_region_min 20.0
set spare_cluster_count 62

# repair and routed ECO: the capture mode's hold as well as the functional mode's
set capture_hold 1

# clock tree: a tree net whose slew at the SRAM clock buffers passes this (ns, slow
# corner, placement estimate) gets a driver of its own for them; 0.20 ns keeps the
# routed slew under the 150 ps limit at the typical corner
set sram_clock_tap_slew 0.20
