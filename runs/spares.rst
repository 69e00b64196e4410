Spare cells and scan capture
============================

Release 3.1 lays out release 3.0's netlist again in the compact outline with 62 spare
clusters and a timed capture mode (Specification, "Spare cells and scan capture").
These runs took it from the first placement to the kept layout. Every run used eight
threads, figures are at the slow corner unless a corner is named, and the flow's own
figures come from its extracted wires.

Spare placement
---------------

``flow/spares.tcl`` found five rectangles of standard-cell area by query and placed the
clusters on their grids (``reports/spares.rpt``)::

    region    10.08   207.68   799.56   441.04 um  5 x 2 clusters, farthest point 137.3 um
    region    10.08   846.50   799.56  1053.40 um  9 x 1 clusters, farthest point 147.3 um
    region   799.56    11.34  1199.32  1251.18 um  3 x 8 clusters, farthest point 144.1 um
    region  1199.32   207.68  1989.12   441.04 um  5 x 2 clusters, farthest point 137.3 um
    region  1199.32   846.50  1989.12  1053.40 um  9 x 1 clusters, farthest point 147.3 um
    spares 558 in 62 clusters, tie cells 248

The first count in the settings, 64, was an estimate made before the regions were
measured, and the stage failed on it ('the grid gives 62 spare clusters, the plan 64').
The plan was set to the grid's 62. Two further runs failed
before the first placement: the tie cells' don't-touch mark was set before their
inputs were connected, and the flop's clock pin, which the library marks as a clock,
was left out by the signal filter. With its reset tied low the spare flop had no clock
arc and the placement report failed on 62 unclocked registers, so the reset is now
tied high (Specification, "Spare cells").

Placement beside release 3.0's, from ``reports/placed.rpt``:

==========================  ==================  ==================
Figure                      Release 3.0         Release 3.1
==========================  ==================  ==================
setup WNS, placed           -0.361 ns           -0.361 ns
worst hold, placed          -0.635 ns           -0.661 ns
cells over rows, core       49.1%               50.1%
central column              49.8%               50.6%
gcells over capacity        69                  37
==========================  ==================  ==================

The memory read fails at placement in both, as planned, until the tree clocks the
SRAMs early. Legalization moved the placed cells out of the clusters' rows, and the
placed netlist was proved equal to release 2.1's RTL with ``test_mode`` at 0 and at 1
(``make OUTLINE=spares equiv-placed``).

First layout
------------

The repair stage stopped on its end checks::

    Check limits: fail, 1 pin(s) are over a limit (fanout 1)
    clkbuf_leaf_1_clk/X                       8     11     -3 (VIOLATED)

The SRAM clock walk had fed the buffers of W4, H0, H1 and C from one net near the root,
which already drove seven loads. ``flow/sram_clock.tcl`` now gives such a net a second
driver beside its own, on the same input, which takes the SRAM buffers over. Release
3.0's taps never passed the limit, so its layout is unchanged (its ``final.def`` was
rebuilt to the same SHA-256 in a separate build folder).

The layout then routed with no router or antenna violations, and the sign-off run
(``signoff run signoff/dpf_spares.toml``, without ``--record``) passed every check but
``record``, which has no figures before a recording run: setup +0.188 ns, hold +0.087
ns, capture setup +3.899 ns, 94.91 mW, 35,436 cells. Two own checks failed:

==================  ===============================================================
Check               Failure
==================  ===============================================================
``clock-tree``      ``CLOCK-FAIL: 4 clock tree pins over 150.0 ps at typ in func``:
                    173 ps at the inputs of W0's and W1's clock buffers, on a net
                    that a ``sg13g2_buf_2`` of the tree drives over 100 to 250 um
                    (277 ps slow)
``outline``         ``FAIL  utilization 0.7469, planned 0.7126``: the outline's
                    bound of the planned utilization plus 3 points did not count
                    the spares
==================  ===============================================================

The SRAM clock script now also gives a tapped net its own driver when the slew at the
SRAM buffers passes 0.20 ns at the slow corner on the placement estimate (a setting of
release 3.1), and the twin is an ``sg13g2_buf_8``, the SRAM clock buffer's cell. The
planned utilization of release 3.1 adds the clusters' 12,487 um2 to release 2.0's
plan (0.7177).

Kept layout
-----------

The second layout has twins on three tree nets, for W2 and W3, W0 and W1, and W4, H0,
H1 and C. Its worst clock-pin slew at the typical corner is 133 ps, at H0's clock
buffer, and every own check passed. The routed ECO stage found one slew violation and
no capture hold endpoint (``reports/eco.rpt``)::

    round 0: setup 0.066 ns, hold 0.253 ns slow and 0.062 ns fast, 1 slew, capacitance and fanout violations
    round 0: 0 inputs under the hold target in capture
    cells added 1, resized 0, nets routed again 2

Path classes on the flow's extracted wires (``make OUTLINE=120fps endpoint-classes``
and ``make OUTLINE=spares endpoint-classes``, bound 1.2 ns):

==========================  =====================  =====================
Class                       Release 3.0            Release 3.1
==========================  =====================  =====================
weight stage                144, +0.073 ns         144, +0.066 ns
other, line buffer          41, +0.256 ns          57, +0.086 ns
other, filter               146, +0.457 ns         152, +0.161 ns
SRAM read, hole fill        175, +0.343 ns         175, +0.311 ns
SRAM read, line buffer      944, +0.344 ns         944, +0.404 ns
other, hole fill            20, +0.709 ns          31, +0.830 ns
output port                 3, +1.022 ns           3, +0.944 ns
line-buffer word            4, +1.075 ns           4, +1.000 ns
SRAM input                  1, +1.164 ns           1, +1.133 ns
==========================  =====================  =====================

Figures are setup endpoints under 1.2 ns and the worst slack. The sign-off run of the
kept layout gave +0.117 ns (weight stage) against release 3.0's +0.117 ns, and the
flow's own figures are lower than sign-off's by its estimate error, as in release 3.0.
The spares took the line buffer's and the filter's other paths closer to the period,
but no class below the weight stage.

Capture timing
--------------

The first capture timing was the repair stage's capture view. In the first layout it
found 14 hold endpoints under the 0.1 ns margin at the fast corner, the worst at +0.038
ns, all of them ``SCE`` pins, and in the kept layout 15, the worst at +0.045 ns
(``u_holefill.h1_capture[34]``). Each time the repair met all of them by resizing one
cell, the root buffer of the ``scan_en`` tree, into a delay cell
(``sg13g2_dlygate4sd2_1`` in the kept layout). The routed ECO stage found one endpoint
in the first layout and none in the kept one. The sign-off run of the kept layout in
``capture``:

=========================  =====================================================
Figure                     Kept layout
=========================  =====================================================
setup, slow                +3.940 ns, ``scan_en`` to ``u_linebuf.u_stage_gate``'s
                           test enable
hold, fast                 +0.070 ns, ``scan_in[0]`` to a chain's first flop
``scan_en`` setup          +3.996 ns slow (views' reports)
``scan_en`` hold           +0.589 ns fast to a scan flop, +0.951 ns to a clock
                           gate (views' reports)
port registers             5,346 on ``scan_en``'s paths, within 0.139 ns of the
                           mean arrival (at most 0.6 ns)
=========================  =====================================================

The longest ``scan_en`` path is about 7.3 ns at the slow corner: repair in the
functional session sees ``scan_en`` held at 0 and leaves strings of small buffers in
its tree. The capture mode's 11.75 ns holds it with 3.9 ns to spare, so it was left as
it is, and it is listed as a weakness of the tree.

Distances
---------

``make OUTLINE=spares spare-check`` on the kept layout::

    ok    farthest register from a cluster 145.3 um (u_linebuf.port[2].word_capture[0].captured[56]$_DFF_PP0_), at most 150.0 um over 5346 registers
    SPARES PASS

The spare list gives every cluster a reset net with fewer than eight loads within
79.6 um of its centre. ``make spare-check-case``, on a copy of the layout with
``spare_00_nand2_2/A`` moved onto ``rst_n``, failed as it must::

    FAIL  every spare input on a tie cell of its cluster ['spare_00_nand2_2/A on rst_n']

Register inputs by slack on the routed layouts (``make endpoint-slack``):

==========================  ==============  ==============
Slack at least              Release 3.0     Release 3.1
==========================  ==============  ==============
0.5 ns                      93.7%           96.7%
1.0 ns                      91.7%           91.3%
1.1 ns                      91.4%           90.9%
==========================  ==============  ==============

Not checked
-----------

No metal-only change was made with the spares, so the routing of a change to a far
cluster is estimated in the plan, not measured. No capture patterns were generated and
no capture cycle was simulated; the capture mode is checked by static timing alone. The
``scan_en`` tree's strings of small buffers were not rebuilt.
