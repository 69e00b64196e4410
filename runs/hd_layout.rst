HD layout
=========

Release 5.0 lays out its own netlist, synthesized from release 4.0's copies with the
patch of ``eco/hd`` at 8.417 ns, in an outline of its own (Specification, "HD derivative
(release 5.0)"). This record holds the arrangement's trial, the first placement of the
frozen netlist and each stage to the routed layout, ``make OUTLINE=hd`` on the netlist of
commit ``92b2dbf``.

Trial
-----

Before the RTL patch was ready, a trial netlist was made from release 4.0's copies with
the seven deep memories swapped in by hand and their tenth address bit tied to 0 (27,226
cells, not kept). It was placed in release 2.0's two columns with the 1024-word macros.
The first floorplan failed on its own check: at 480 rows (1,814.40 um) the west column's
upper channel came to 211.6 um against channel B's 216.9 um, because the macro positions
round to whole rows. The height went to 482 rows (1,821.96 um), which gives 219.2 um. The
spare cells then failed their count: the 150 um rule gives 120 clusters over this
outline's regions, not release 3.1's 62, so the plan takes 120 and the outline counts
their 24,168 um2. The trial reached the routed layout with setup +0.822 ns and hold
+0.038 ns at the fast corner, 0 overflow and 0 router violations, so the arrangement was
kept for the real netlist.

First placement
---------------

The netlist of commit ``92b2dbf`` has 27,228 cells and 5,379 registers (469,694 um2, or
547,918 um2 scan-swapped). The outline follows at 56% with the spare clusters: core
2,519.04 x 1,821.96 um, die 4,683,910 um2. Placed with an ideal clock:

======================================  ==========================
Figure                                  Placed (``placed.rpt``)
======================================  ==========================
worst setup slack                       +0.140 ns, W2 read
worst SRAM read slack, 1024 words       +0.140 to +0.180 ns
worst SRAM read slack, C (512 words)    +1.009 ns
worst SRAM input hold                   -0.719 ns (repaired after
                                        the tree)
global-route overflow, placed           19 gcells
======================================  ==========================

==========  ============  ===========  ========
Region      Cells, um2    Rows, um2    Density
==========  ============  ===========  ========
A           48,671        177,920      27.4%
B           54,742        160,128      34.2%
D           50,796        177,920      28.5%
E           35,020        275,776      12.7%
central     418,255       1,711,690    24.4%
==========  ============  ===========  ========

The memory reads of the 1024-word macros are the only paths under 0.5 ns, as the plan
expects before the clock offset. Of the 19 gcells over capacity, 18 are in the central
column and one in channel A, and the global route after repair had none.

.. image:: ../doc/figures/placement_hd.png
   :width: 600

Stages
------

=================  =========  ==========  ==========  ========  ===========
Stage              Setup,     Hold,       Hold,       Overflow  Cells
                   slow       slow        fast
=================  =========  ==========  ==========  ========  ===========
clock tree         +0.797     -0.074      -0.114      n/a       34,753
repair             +0.797     +0.189      +0.100      n/a       35,225
global route       +0.800     +0.057      +0.013      0         35,430
detailed route     +0.838     +0.128      +0.013      0         35,432
routed ECO         +0.838     +0.180      +0.050      0         35,462
=================  =========  ==========  ==========  ========  ===========

The tree stage clocks each SRAM from a buffer of its own, 0.735 to 0.870 ns ahead of its
earliest capture register (aim 0.70 ns), and then builds the ``scan_en`` tree from the
places that the tree left: 5,435 loads, 779 buffers in five levels, 956 cells of the
tree built at scan stitching and of repair removed first. The routed ECO put delay cells
before 30 scan flop inputs that the capture mode's hold left under its target, and routed
60 nets again with 0 violations.

Routed paths
------------

Setup endpoints under 1.2 ns at the slow corner, by class (``make OUTLINE=hd
endpoint-classes``):

=========================  =====  ==========  ==============================================
Class                      Count  Worst       Endpoint
=========================  =====  ==========  ==============================================
SRAM read, line buffer     960    +0.838 ns   ``u_linebuf.port[4].word_capture[1]``
SRAM read, hole fill       111    +0.838 ns   ``u_holefill.h0_capture[44]``
weight stage               63     +0.942 ns   a tap lane's ``weight[2]``
other, line buffer         3      +0.998 ns   ``u_linebuf.filtered_line[135]``
other, filter              1      +1.194 ns   ``u_jbf.center_product[17]``
=========================  =====  ==========  ==============================================

The worst memory read, from the views' timing of the routed layout at the slow corner
(``build/views_hd/reports/func_slow_sram_read.rpt``):

::

    1.114    1.114   clock network delay (propagated)
    7.678    8.792 ^ u_holefill.u_h0.u_macro/A_DOUT[44] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
    1.691   10.108   clock network delay (propagated)
   -0.250    9.858   clock uncertainty
    0.095    9.953   clock reconvergence pessimism
   -0.323    9.630   library setup time
                     0.838   slack (MET)

The macro takes 7.678 ns with the late derate, near the plan's 7.74 ns, and the SRAM
clock leads the capture register by 0.58 ns after the derates.

Routed layout
-------------

.. image:: ../doc/figures/layout_hd.png
   :width: 600

The routed layout of release 5.0, drawn from its GDS by ``make OUTLINE=hd
layout-picture``: W0 to W3 in the west column, H0, H1, C and W4 in the east, the filter in
the central column, and the two streets at the heights of channels A and D and of B and
E, with the routing on Metal2 (blue), Metal3 (green) and Metal4 (orange).
