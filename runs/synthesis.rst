First synthesis
===============

The whole RTL was synthesized at ``KERNEL_TAPS`` 13, 21 and 25 against the slow corner
(1.08 V, 125 C) with the functional constraints, ``constraints/dpf_func.sdc``. Every
netlist was proved equal to its RTL. The 25-tap shape comes nearest the planned size of
about 33,000 cells, and the estimate of the layout meets 8.417 ns at every size.

Commands::

    make cells                                     # synthesis at 13, 21 and 25 taps
    make equiv KERNEL_TAPS=13                    # and 21, 25
    make equiv NETLIST=build/synth/wrong/dpf.v   # deliberately wrong netlist

The tools and their versions are listed in ``tools/README.rst``.

Setup
-----

Synthesis maps to the kit's standard cells and treats the SRAM macros as black boxes
from their slow-corner Liberty. Every register of the RTL that something reads is kept under
its own name, with no merging, and the hand-placed clock gates are kept as
instantiated. The cells that the
place-and-route platform bars are not used, nor are scan flops, which are swapped in
after the floorplan. Units are kept apart in name only, so that the netlist is flat but
every cell name begins with its module instance (``u_jbf.u_divider.``), and logic is
still optimised across unit borders.

Synthesis aims at a late derate of 1.10 instead of the constraints' 1.05, which leaves
5% of cell delay for placement and the clock tree. All reports below are at 1.05. The
first run at 21 taps aimed at 1.05 and used all the slack for area, leaving the estimate
0.03 ns from the clock. The margin costs almost nothing, as these runs on one early
version of the RTL show:

==========================  ==========  ==========
21 taps                     aim 1.05    aim 1.10
==========================  ==========  ==========
cells                       27,125      27,204
area (um2)                  464,013     463,513
estimated slack at the aim  +0.03 ns    +0.14 ns
==========================  ==========  ==========

Cell counts
-----------

Counts are taken from the flat netlist by instance name. Buffers include tie cells, and
the ``dpf`` row holds the top level (tie cells, buffers on shared inputs and the reset
bypass multiplexer). Area is standard-cell area without the eight macros
(8 x 150,102 um2).

=============  ========  ========  ========
Unit           13 taps   21 taps   25 taps
=============  ========  ========  ========
dpf (top)          273       272       264
u_config           799       998     1,003
u_frame            258       256       257
u_holefill       2,475     2,466     2,465
u_input             38        38        38
u_jbf           10,249    15,491    18,261
u_linebuf        7,282     7,340     7,310
u_output           116       117       116
u_reset_sync         2         2         2
total cells     21,492    26,980    29,716
flops            4,734     5,206     5,346
buffers          1,192     1,094     1,167
area (um2)     387,520   457,474   489,705
=============  ========  ========  ========

Each tap lane costs about 690 cells (5,488 from 13 to 21 taps, 2,736 from 21 to 25),
against the 550 that were estimated before the RTL. At 21 taps a lane (``u_jbf.lane_row[i].lane_column[j].lane.u_tap``)
has 443 to 513 cells, 24 of them flops, and the rest of ``u_jbf`` has 5,517 cells, of
which the divider takes 1,003. At 13 taps ``u_config`` is smaller because no tap reads
ring 3 of the table, so its 192 shadow and active bits are not built.

Of the RTL's 5,240 register bits at 21 taps, 34 are not in the netlist because nothing
reads them: confidence bits [13:12] of some pixels in ``u_linebuf.capture``,
``column_centre``, ``column_next`` and ``rows_above``. No register was merged. The 418
bits that reset to 1, all in ``u_config`` (active and shadow settings and the table),
hold their complement in a flop with a clear, because the kit has no usable flop with an
asynchronous set.

Chosen shape
------------

The shape is the one whose synthesized size comes nearest 33,000 cells. That is 25 taps
(29,716 cells, 3,300 under), against 21 taps (26,980, 6,000 under). The SRAM input hold
cells (about 1,200) and the reset and fan-out buffers that layout adds come on top at
either size and do not change the order. ``KERNEL_TAPS`` therefore moves to 25. The
default of 21 in the Makefile and the RTL has not been changed yet.

Timing at the slow corner
-------------------------

Three estimates were read, none of them from a placed design:

================================================  ==============  ================
Estimate                                          21 taps         25 taps
================================================  ==============  ================
synthesis, estimated wires and buffering, at the  +0.05 ns        +0.13 ns
synthesis aim (derate 1.10)
synthesis, wires by fan-out, no buffering         WNS -1.02 ns,   WNS -0.73 ns,
                                                  TNS -65.7 ns    TNS -15.1 ns
OpenSTA, no wires, ideal clock, register paths    +1.03 ns        +1.03 ns
OpenSTA, hold                                     -0.81 ns        -0.81 ns
OpenSTA, shift mode at 20 ns                      +12.61 ns       +12.61 ns
================================================  ==============  ================

The latest register paths of the synthesis estimate, at the constraints' derate:

=======  ===================================================================  ========
Taps     Path                                                                 Slack
=======  ===================================================================  ========
13       ``u_jbf.window_row[2].window_column[3].guide_held.held_guide[0]``    +0.01 ns
         to ``u_jbf.lane_row[2].lane_column[5].lane.u_tap.weight[2]``
13       ``u_jbf.u_divider.step[2].carry.held_divisor[1]`` to ``step[3]``     +0.02 ns
         remainder
21       ``u_linebuf.column_centre[0]`` to ``u_linebuf.filtered_line[135]``   +0.05 ns
25       ``u_jbf.window_row[2].window_column[3].guide_held.held_guide[1]``    +0.13 ns
         to ``u_jbf.lane_row[2].lane_column[2].lane.u_tap.weight[2]``
=======  ===================================================================  ========

These are the divider steps, the tap weight read and the flying-pixel test in
``u_linebuf``, each of which has one cycle by design.

Without buffering, every one of the 40 worst endpoints at 21 taps lies in ``u_jbf``: 39
in the divider's ``step[n].carry.remainder`` and one in ``center_product``. They start at
``divisor`` and the ``held_divisor`` registers, each of which drives the compare of a
whole step, and they improve once layout buffers those nets.

Among register paths in OpenSTA, the SRAM read binds, as expected. The line
buffer capture path has logic after the macro, which the Specification rules out in its
section Memories:

::

    6.76    6.76 ^ u_linebuf.u_w1.u_macro/A_DOUT[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.11    6.87 v u_linebuf._08172_/Y (sg13g2_a22oi_1)
    0.06    6.93 ^ u_linebuf._08173_/Y (sg13g2_inv_1)
    0.00    6.93 ^ u_linebuf.capture[320]$_DFFE_PP0P_/D (sg13g2_dfrbpq_1)
            1.03   slack (MET)

``u_linebuf.capture`` loads only on its selected cycles, so its enable multiplexer costs
0.17 ns of the 1.2 ns that the read leaves. ``u_holefill.c_capture`` has none and shows
+1.22 ns.

Two failures in OpenSTA are expected before layout. Hold fails by 0.81 ns at every SRAM
data input (``u_holefill.u_c.u_macro/A_DIN``, library hold 0.99 ns), which the hold
repair mends with delay cells. Recovery fails by 148 ns because the reset bypass
multiplexer drives all 5,204 flop resets with no buffer. Synthesis leaves the reset net
to layout.

Equivalence
-----------

The reset bypass multiplexer is a plain ``sg13g2_mux2_1``, which the checker takes as
able to pulse when ``test_mode`` changes. ``test_mode`` is static, so each netlist is
proved in two jobs, one with ``test_mode`` held at 0 and one at 1, in place of turning
the pulse rule off. Registers are compared free, not paired one to one, because of the
34 unread bits.

=========================================  =================  ==========
Netlist                                    Result             Run time
=========================================  =================  ==========
``build/synth13/dpf.v``                    equal, both jobs   about 15 s
``build/synth/dpf.v`` (21 taps)            equal, both jobs   about 15 s
``build/synth25/dpf.v``                    equal, both jobs   about 15 s
``build/synth/dpf.v``, ``scan_en`` held    equal, both jobs   about 15 s
``build/synth/wrong/dpf.v``                not equal          about 10 s
=========================================  =================  ==========

The wrong netlist has one ``sg13g2_nand2_1`` in ``u_output`` replaced by a
``sg13g2_nor2_1`` (``build/synth/wrong/change.diff``). The check found the difference at
``m_axis_tuser`` and failed with exit code 1.

Constraints
-----------

The early sign-off run on ``build/synth/dpf.v`` passed its constraint checks in both
modes (``sdc``, ``constrained``, ``exceptions``, 16,834 timed endpoints). It cannot yet
see the scan ports, which drive nothing until the chains are stitched. The locked limits
give them no budget, and the SDC gives them 3.4 ns and 4.2 ns in both modes. On a
stand-in netlist with one stitched chain, the sign-off check then failed every scan port
for want of a budget, so the limits need an entry for ``scan_*`` before the chains are
stitched.

The stream ports have budgets in ``func`` only, and a delay on them in ``shift`` fails
the same check. In ``shift`` the input stream is therefore held at 0 by case analysis,
and the output stream keeps its delays under a false path, because the matcher and the
formatter ignore both during scan test.

Not checked
-----------

Nothing here was placed, so wire loads, the clock tree and hold repair are estimates or
absent. The fast corner was not timed. The netlists are from the RTL as it stood at the
run. The equivalence of a scan-stitched netlist, which also needs ``scan_out`` taken off
both designs, was not tried.

Later count
-----------

After the line buffers moved their SRAM capture and write-data registers onto clock
gates (commit ``3f8159c``, ``placement_25_taps.rst``), synthesis at 25 taps gives 27,525
cells with 5,346 registers. That is 17% below the planned 33,000 at the largest shape
that the specification accepts. The design is neither padded nor cut to reach the plan.
