HD 60 frames/s layout
=====================

Release 6.0 lays out release 5.0's copies (``eco/hd``), synthesized at 7.014 ns, in
release 5.0's die with its pins (Specification, "HD 60 frames/s grade (release 6.0)").
This record holds the SRAM read before and after the clock lead, the first placement,
what was tried at the clock tree and dropped, each stage of the kept layout, the supply
drop that the first sign-off run found, and the worst paths by class, all from ``make
OUTLINE=hd60`` on commit ``02bbba3`` unless a row names another.

The read before the lead
------------------------

Release 5.0's routed layout, timed at 7.014 ns with its own extracted wires (``make
OUTLINE=hd sram-paths SRAM_PATHS_SDC=constraints/dpf_120fps_func.sdc``), misses every
1024-word read and keeps the macros' inputs:

::

    corner slow, period 7.014000 ns, final.def
    sram                       words     A_CLK capture  offset  read su  read ho    in su    in ho
    u_holefill.u_c.u_macro     512       1.013   1.790   0.777   +0.323   +5.332   +1.590   +0.228
    u_holefill.u_h0.u_macro    1024      1.114   1.866   0.752   -0.565   +6.203   +2.061   +0.180
    u_holefill.u_h1.u_macro    1024      0.969   1.826   0.857   -0.461   +6.048   +1.526   +0.203
    u_linebuf.u_w1.u_macro     1024      1.024   1.847   0.822   -0.531   +6.075   +3.817   +0.331

By path class (``make OUTLINE=hd endpoint-classes`` at 7.014 ns), the same layout also
misses the weight stage (144 endpoints, -0.461 ns), the line buffer's filtered line (94,
-0.405 ns), the filter's centre product (129, -0.209 ns) and the frame unit's stray flag
(4, -0.125 ns), because its cells were sized for 8.417 ns.

Synthesis and first placement
-----------------------------

Synthesis at 7.014 ns gives 27,396 cells and 5,379 registers (27,228 at 8.417 ns). Its
only paths short of the period by the synthesis estimate are the memory reads, with an
ideal clock (-1.14 ns). Placed in release 5.0's floorplan with an ideal clock
(``placed.rpt``):

======================================  ==========================
Figure                                  Placed
======================================  ==========================
worst SRAM read slack, 1024 words       -1.225 to -1.356 ns
worst SRAM read slack, C (512 words)    -0.366 ns
worst weight stage                      -0.07 ns
worst line-buffer word                  +0.09 ns
reset recovery, far line-buffer word    +0.22 ns
worst SRAM input hold                   -0.700 ns (repaired after
                                        the tree)
global-route overflow, placed           68 gcells (51 central)
======================================  ==========================

Besides the reads, the weight stage and the line-buffer words sit within 0.1 ns of the
period before repair, as in release 4.0 at the same period. The overflow at placement is
higher than release 5.0's 19 gcells, and the global route after repair kept 5 (below).

.. image:: ../doc/figures/placement_hd60.png
   :width: 600

Clock lead: tried and dropped
-----------------------------

Each try below was judged at the tree stage (``sram_clock.rpt``, offsets by the stage's
estimate) or on the routed layout's own checks.

========================================  ==========================================================
Try                                       Outcome
========================================  ==========================================================
release 5.0's walk up the tree, with a    W4 could not be clocked 1.75 ns ahead: at the clock
chain of four buffers at the root         port's net its clock arrived at 0.986 ns against
                                          captures at 2.773 ns, since the long wires to the
                                          macros loaded the port's weak driver
chain of three, every SRAM from the       offsets 1.24 to 1.57 ns, setup -0.248 ns at the tree
chain's first net through a driver        stage; the far macros' long single wire cost up to
beside it                                 0.3 ns against the near ones
chain of five                             offsets 1.43 to 1.77 ns, setup -0.070 ns (W4's read)
chain of seven, drivers walking the       W4 reached 1.76 ns at the chain's top, short of the
chain nets to an aim of 1.80 ns           aim
chain of eight, aim 1.80 ns, no           routed, setup +0.164 ns and hold +0.061 ns, but the
repeater, 120 spare clusters              clock-tree check failed (177.5 ps at typical at W4's
                                          macro buffer input, over 150 ps), the routed offsets
                                          reached 2.17 ns (W3), and the spare check failed (a
                                          register 150.4 um from its nearest cluster)
repeater halfway, 128 clusters, chain     W4 short again by the tree stage's estimate (1.785 ns)
of eight, aim 1.80 ns
the same, aim 1.70 ns                     routed setup -0.005 ns before the routed ECO and
                                          +0.067 ns after it, H1's read the worst, its offset
                                          1.727 ns by the estimate
chain of nine, aim 1.80 ns (kept)         offsets 1.83 to 2.01 ns by the estimate, 1.72 to
                                          2.11 ns routed, setup +0.155 ns in the flow; with
                                          the grid's rail-end pair (below), 1.72 to 2.07 ns
                                          and +0.177 ns
========================================  ==========================================================

The tree stage's estimate puts the far macros' clock about 0.2 ns later than their routed
wires give, since it times the long wires with the clock layers' resistance throughout.
The aim of 1.80 ns therefore lands the routed offsets above it, and the band's upper end
of 2.20 ns keeps them inside. The walk moves one chain buffer (about 0.1 ns) at a time.

Stages
------

=================  =========  ==========  ==========  ========  ===========
Stage              Setup,     Hold,       Hold,       Overflow  Cells
                   slow       slow        fast
=================  =========  ==========  ==========  ========  ===========
clock tree         +0.308     +0.109      -0.095      n/a       35,241
repair             +0.314     +0.307      +0.100      n/a       35,369
global route       +0.242     +0.333      +0.100      2         35,567
detailed route     +0.177     +0.266      +0.024      n/a       35,569
routed ECO         +0.177     +0.325      +0.067      n/a       35,569
=================  =========  ==========  ==========  ========  ===========

The tree stage builds the register tree behind nine ``sg13g2_buf_8`` and clocks W4 from
the chain's first net after the port, W2 and W3 from the second, C from the third, and
W0, W1, H0 and H1 from the fourth, each through its driver, repeater and buffer. It then
builds the ``scan_en`` tree from the places that the tree left (5,435 loads, 779 buffers
in five levels, farthest sink 340 um). The two gcells over capacity after global routing
(one track each, one in channel A's west half and one in channel E) were left to the
detailed router, which ended with 0 violations. The routed ECO put a delay cell before one
scan flop input that capture mode's hold left under its target.

Supply drop
-----------

The first sign-off run, on the layout of commit ``462cd1a``, passed every check (31
passed) with 0.104% of drop on ``VDD`` and 0.063% on ``VSS``. The limit of 3% holds, but
``VDD`` was over the block's share of 0.1% (Integration, "Supply"):

::

    VDD.log:Worstcase IR drop: 1.24e-03 V
    VDD.log:Percentage drop  : 0.10 %
    VDD worst  FILLER_204_3571  Metal1  1724.4000  786.2400  1.198756

The worst point lies 15 um inside the central column's east edge, among the filter's
divider registers. The Metal1 rails there end at the macro column 41 um past the last
``VDD`` strap on TopMetal1 (x 1,693.28 um), so they are fed from one end, and release
5.0's 0.059% grew with the clock and the busier cells placed on that stub. The TopMetal1
straps are the supply pins and stay. A Metal4 pair along each edge of the central column
now ties the rail ends to the Metal5 straps that cross the column. At 2 um and then 8 um
from the edge the pair lay under the ``VSS`` strap at x 1,731.08 um, which blocked that
strap's vias to the rails and moved its ends. The floorplan stage now fails on that, and
did on both, so the pair stands 14 um inside each edge. The rerun (``--only`` the grid,
drop, timing and frozen checks) gave 0.061% on ``VDD`` and 0.064% on ``VSS``, the
TopMetal1 straps equal to release 5.0's, setup +0.261 ns and hold +0.116 ns.

Routed paths
------------

Setup endpoints under 0.6 ns at the slow corner, by class (``make OUTLINE=hd60
endpoint-classes CLASS_BOUND=0.6``):

=========================  =====  ==========  ==============================================
Class                      Count  Worst       Endpoint
=========================  =====  ==========  ==============================================
SRAM read, hole fill       111    +0.291 ns   ``u_holefill.h1_capture[12]``
SRAM read, line buffer     885    +0.278 ns   ``u_linebuf.port[1].word_capture[0].captured[38]``
weight stage               118    +0.177 ns   a tap lane's ``weight[2]``
other, filter              2      +0.478 ns   ``u_jbf.center_product[17]``
other, line buffer         6      +0.514 ns   ``u_linebuf.filtered_line[135]``
=========================  =====  ==========  ==============================================

The read after the lead, from the views' extracted wires (``make OUTLINE=hd60
sram-paths``):

::

    corner slow, period 7.014000 ns, final.def
    sram                       words     A_CLK capture  offset  read su  read ho    in su    in ho
    u_holefill.u_c.u_macro     512       0.898   2.764   1.866   +1.294   +4.256   +2.305   +1.054
    u_holefill.u_h0.u_macro    1024      1.003   2.747   1.744   +0.311   +5.202   +2.075   +0.998
    u_holefill.u_h1.u_macro    1024      1.017   2.733   1.715   +0.291   +5.213   +2.458   +1.005
    u_linebuf.u_w0.u_macro     1024      0.979   2.812   1.833   +0.354   +5.103   +3.669   +0.970
    u_linebuf.u_w1.u_macro     1024      0.989   2.811   1.822   +0.281   +5.088   +3.574   +0.982
    u_linebuf.u_w2.u_macro     1024      0.780   2.832   2.053   +0.553   +4.858   +3.767   +1.175
    u_linebuf.u_w3.u_macro     1024      0.803   2.816   2.013   +0.516   +4.914   +3.629   +1.158
    u_linebuf.u_w4.u_macro     1024      0.702   2.772   2.070   +0.563   +4.845   +2.976   +1.339
    corner fast, period 7.014000 ns, final.def
    u_holefill.u_h1.u_macro    1024      0.441   1.163   0.722   +4.427   +1.803   +4.995   +0.358
    u_linebuf.u_w4.u_macro     1024      0.320   1.164   0.844   +4.511   +1.672   +5.265   +0.465

Every read gains 0.75 to 1.12 ns over release 5.0's at 7.014 ns, the inputs keep at least
2.07 ns, and the input hold at the fast corner rises from 0.05 to 0.36 ns or more. The read
hold at the fast corner falls from about 2.2 to 1.67 ns or more (1.45 ns for C, from 1.92
ns), as the fast corner's offset grows from 0.31 to 0.85 ns. The routed offsets, 1.72 to 2.07 ns, lie within the band of 1.65 to
2.20 ns (``make OUTLINE=hd60 clock-tree``), and the registers' insertion is 2.47 to 2.89
ns at the slow corner, 1.54 to 1.80 ns at the typical and 1.02 to 1.19 ns at the fast.

Routed layout
-------------

.. image:: ../doc/figures/layout_hd60.png
   :width: 600

The routed layout of release 6.0, drawn from its GDS by ``make OUTLINE=hd60
layout-picture``. It shows release 5.0's arrangement, with the chain and the SRAM clock
drivers beside the root buffer in the central column.
