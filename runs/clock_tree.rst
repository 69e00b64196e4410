Clock tree
==========

The first clock tree was built on the stitched placement (netlist of commit
``3a12536``) with clusters of at most eight sinks, the kit's fanout limit, a skew bound
of 150 ps and a longest distance of 160 um between tree buffers, the distance that the
kit's reference flow gives its tree. The tree was 30 to 32 buffers deep, with a
latency of 4.19 to 4.46 ns, and most of each path was a chain of single-fanout
buffers at the root. The tree builder warned that it could not keep the distance
everywhere, and set buffers up to 177 um apart.

The builder repeats the root every 160 um out to the far corners of the die and then
pads every nearer branch to the same delay, so a 2.1 mm die gets a root chain of 20
buffers. The distance was dropped, and the builder now chooses its own spacing. The
fanout limit and the skew bound stay.

=================================  ==================  ==================
Figure, slow corner                distance 160 um     no distance
=================================  ==================  ==================
tree buffers                       1,625               1,171
path depth                         30 to 32            9 to 11
latency                            4.19 to 4.46 ns     1.68 to 1.92 ns
skew of the tree                   267 ps              246 ps
worst setup slack after repair     1.060 ns            0.985 ns
worst hold slack before repair     -0.771 ns           -0.706 ns
=================================  ==================  ==================

The deep tree gave 75 ps more setup slack. Most of its extra delay lies in the root
chain that every path shares, and the timer removes the derates' pessimism on a
shared clock path, so the depth cost little there. The shorter tree is kept for its
454 fewer buffers and the clock power that they would draw, and for 65 ps less hold
to repair.

Balance at the SRAMs
--------------------

The SRAM clock pins and the flops that capture ``A_DOUT`` were compared on the final
layout, in the functional mode at the slow corner with extracted wires. The line
buffers capture behind their own clock gates, and those flops are clocked 0.13 to
0.29 ns after their SRAM. The hole-fill captures are clocked 0.02 to 0.14 ns after it.
Both differences lengthen the SRAM read path, which is the block's worst setup path,
and no capture flop is clocked before its SRAM.

=========================  ============================  =========================
SRAM                       capture flops behind it       capture clock after A_CLK
=========================  ============================  =========================
``u_linebuf.u_w0``         192                           0.129 to 0.206 ns
``u_linebuf.u_w1``         192                           0.199 to 0.270 ns
``u_linebuf.u_w2``         192                           0.166 to 0.197 ns
``u_linebuf.u_w3``         192                           0.232 to 0.288 ns
``u_linebuf.u_w4``         176                           0.211 to 0.229 ns
``u_holefill.u_h0``        57                            0.030 to 0.138 ns
``u_holefill.u_h1``        54                            0.017 to 0.114 ns
``u_holefill.u_c``         64                            0.030 to 0.103 ns
=========================  ============================  =========================

The timing stage prints this table for each build
(``build/pnr/reports/final_func_sram_clock.rpt``).

Corners
-------

The stage loads the fast corner beside the slow one, so that its report gives hold at
both. The tree came out the same, buffer for buffer, and the setup repair after it
added 43 cells more than with the slow corner alone.
