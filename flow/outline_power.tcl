# release 4.0: the grade with the window rows rotated among W1 to W4, laid out again in
# the compact outline with its pins, spare cells and timed scan capture
source [file dirname [info script]]/outline_spares.tcl

# power estimate before routing: the memories whose activity is scaled from W1's in
# release 3.2, and their launch registers
set ring_memories {u_w1 u_w2 u_w3 u_w4}
set ring_ports {port[1] port[2] port[3] port[4]}
