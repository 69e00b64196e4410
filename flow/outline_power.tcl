# release 4.0: the grade with the window rows rotated among W1 to W4, laid out again in
# the compact outline with its pins, spare cells and timed scan capture
source [file dirname [info script]]/outline_spares.tcl

# power estimate before routing: the memories whose activity is scaled from W1's in
# release 3.2, and their launch registers
set ring_memories {u_w1 u_w2 u_w3 u_w4}
set ring_ports {port[1] port[2] port[3] port[4]}

# scan enable: a tree of its own from the south pin, stronger at each level up, that
# repair leaves as it is
set scan_enable_level_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_keep_tree 1

# clock tree: the leaves drive their eight registers with the smallest buffer, which
# takes most of the tree's power (estimate at the tree stage: 9.1 mW against 11.7 with
# the builder's own choice)
set cts_leaf_buffer sg13g2_buf_2
