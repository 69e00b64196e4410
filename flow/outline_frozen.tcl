# outline of release 1.0, fixed at RTL freeze (commit 63f075c) from 56% utilization
set utilization 0.56
set aspect_target 1.43
set core_size {2112.48 1477.98}
set central_column_min 400.0

# Channel heights in microns. B and D are wider than their first estimate after
# the placement trial: B overflowed at its mouth, and D had no room left for the
# SRAM input hold cells.
set channel_a 150.0
set channel_b 150.0
set channel_c 80.0
set channel_d 130.0
set channel_e 80.0

# macros by instance name, west column bottom to top, then east column
set west_column {u_linebuf.u_w0 u_linebuf.u_w1 u_linebuf.u_w2 u_linebuf.u_w3 u_linebuf.u_w4}
set east_column {u_holefill.u_h0 u_holefill.u_h1 u_holefill.u_c}
