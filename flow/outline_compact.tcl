# outline of release 2.0: two columns of four memories, at most 2,560,000 um2 of die
set core_size {1979.04 1239.84}
set central_column_min 400.0

# channel heights in microns, before rounding to whole rows
set channel_a 240.0
set channel_b 216.9
set channel_d 240.0
set channel_e 216.9

# macros by instance name, each column bottom to top
set west_column {u_linebuf.u_w0 u_linebuf.u_w1 u_linebuf.u_w2 u_linebuf.u_w3}
set east_column {u_holefill.u_h0 u_holefill.u_h1 u_holefill.u_c u_linebuf.u_w4}
