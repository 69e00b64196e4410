Power
=====

Release 4.0 takes the grade from release 3.2's 94.77 mW to the goal of 86.0 mW at the
typical corner on the workload at 142.56 MHz (Specification, "Power reduction (release
4.0)"). This record holds the breakdown that the plan starts from, the estimate that
judged each measure before routing, each measure's gain, and what was tried and dropped.

Breakdown of release 3.2
------------------------

The sign-off run of release 3.2 on the release build of commit ``00cd395`` (``signoff run
signoff/dpf_metal.toml``, the workload's activity on the routed netlist) gave:

=======================  ==========
Figure                   mW
=======================  ==========
power                    94.77
internal                 78.49
switching                16.27
leakage                  0.01
memories (macro)         43.79
clock network            11.13
registers and latches    28.41
other cells              11.44
=======================  ==========

``scripts/power_breakdown.py`` sums that run's per-instance table by unit and by cell
class. Cells that the flow adds (the clock tree, repair, hold and port buffers, spares,
lockup latches) are classed by their name, registers by unit and by whether the
workload's activity shows their clock pin gated. Its groups follow the names, so its
clock group (11.04 mW) leaves out the eight SRAM clock buffers, which the timer counts in
the clock network.

==================  ==============================  =====  ======
Unit                Class                           Cells  mW
==================  ==============================  =====  ======
memories            W0, W1, W2, W3, W4 (each)       1      5.83
memories            H0, H1                          1      5.27
memories            C                               1      4.09
flow cells          clock tree buffers              1231   10.86
line buffers        registers, gated                1906   8.16
bilateral filter    tap lane registers, gated       576    4.96
bilateral filter    window registers, gated         610    4.81
bilateral filter    tap lane logic                  11254  4.74
hole fill           registers, gated, without the   435    2.95
                    two below
hole fill           hold registers and              127    0.59
                    ``c_fourth``, gated
bilateral filter    weight sums, adder trees and    4089   2.25
                    other logic
flow cells          repair buffers                  3523   2.17
bilateral filter    other registers, gated          252    1.92
bilateral filter    divider registers, gated        182    1.35
line buffers        logic                           3503   1.02
hole fill           registers, free-running         175    0.98
configuration       registers, gated                884    0.78
line buffers        registers, free-running         85     0.64
flow cells          spare cells                     806    0.38
hole fill           logic                           2131   0.38
bilateral filter    divider logic                   812    0.34
input               registers, free-running         37     0.30
frame control       registers                       55     0.35
flow cells          hold buffers                    614    0.12
flow cells          lockup latches                  116    0.10
flow cells          repair logic                    312    0.26
flow cells          port and SRAM input buffers     177    0.11
all units           clock gates                     50     0.17
output              registers and logic             115    0.14
top level and       logic and registers             206    0.14
reset synchronizer
flow cells          scan enable tree                422    0.00
==================  ==============================  =====  ======

The rows add up to 94.77 mW. By unit: memories 43.79 mW, bilateral filter 20.39, flow
cells 14.01, line buffers 9.91, hole fill 4.90, configuration 0.84, frame control 0.37,
input 0.30, output 0.14, top level and reset synchronizer 0.13.

A free-running register costs about 6.2 uW in this figure, nearly all of it its clock
pin, and a register on the beat clock (86% of cycles in the workload) 7 to 9 uW with its
data. The tree's leaf buffers (956, most of them ``sg13g2_buf_8`` and ``buf_4``) take 7.0
of its 10.9 mW.

Estimate before routing
-----------------------

``make OUTLINE=NAME power-estimate POWER_STAGE=STAGE`` loads a stage's database with
placement parasitics (or a routed SPEF), reads release 3.2's activity file from the
sign-off run pin by pin, and sums the result with the same script. The router's timer was
tried first and gave 86.72 mW on release 3.1's routed layout with its SPEF: it gives a
register's clock pin half the internal power that the sign-off's timer gives (3.08 uW
against 6.17 uW for an idle spare flop on the free clock; the Liberty's clock-pin tables
hold about 10.5 fJ a transition). OpenROAD's timer, which the sign-off command uses,
stands in for it here.

==========================================  =========
Layout and stage (OpenROAD's estimate)      mW
==========================================  =========
release 3.1, tree stage                     94.96
release 3.1, routed, flow SPEF              94.13
release 3.2, sign-off                       94.77
==========================================  =========

So the tree-stage estimate reads about 0.2 mW above the sign-off figure and the routed
one about 0.6 mW below it.

Measures
--------

Each measure was judged on its own against the layout without it, at the stage that it
changes, with the estimate above. The rotation's layout with release 3.1's settings is
the base (86.91 mW at the tree stage, against 94.96 mW for release 3.1 at the same
stage: the memories 43.72 to 35.78 mW, the other cells 51.25 to 51.12 mW).

Clock tree, at the tree stage:

===============================================  ======  =======  ===========  ========
Tree                                             Total   Tree     Latency      Typical
                                                 (mW)    buffers  (ns), skew   clock-pin
                                                                               slew
===============================================  ======  =======  ===========  ========
builder's choice of ``buf_2`` to ``buf_16``      86.91   1115     1.66-1.78,   57 ps
(release 3.1's settings)                                          128 ps
without ``buf_16``                               86.32   1216     1.76-1.92,   n/a
                                                                  160 ps
``buf_2`` and ``buf_4`` only                     85.04   1767     2.40-2.81,   n/a
                                                                  410 ps
leaves of ``buf_4``                              86.26   1492     1.71-1.88,   n/a
                                                                  170 ps
leaves of ``buf_4``, tree of ``buf_4`` and       86.08   1338     1.73-1.90,   n/a
``buf_8``                                                         171 ps
clusters up to 80 um across                      86.30   1489     1.62-1.79,   n/a
                                                                  164 ps
clusters up to 120 um across                     86.43   1238     n/a          n/a
leaves of ``buf_2`` (kept)                       84.02   1381     1.71-1.89,   108 ps
                                                                  181 ps
===============================================  ======  =======  ===========  ========

Leaves of ``sg13g2_buf_2`` saved 2.9 mW with the latency unchanged: the leaf buffers
take most of the tree's internal power, and the smaller input of each leaf unloads the
level above. The tree of ``buf_2`` and ``buf_4`` only saved less and doubled the skew,
and was dropped. The typical clock-pin slew rose from 57 to 108 ps at the tree stage; on
the routed layout it is 113 ps at the worst pin, under the sign-off's 150 ps.

Hole fill, at the repair stage: the capture registers on gates opened by a read and the
hold registers and ``c_fourth`` on gates of their own took the estimate from 84.80 to
84.35 mW. In the sign-off figure the hole fill's registers fell from 4.51 mW (737 flops,
175 of them free-running) to 3.53 mW (740 flops, 3 of them free-running: 3.49 mW gated
and 0.04 mW free-running in the views' ``power.txt``).

Tried and dropped:

- ``repair_timing -recover_power`` at the repair stage, with 50% and 100% of the paths:
  84.80 to 84.74 mW, cell area -0.15%. Synthesis had left few cells larger than their
  paths need, so the gain did not justify a change to the repair stage.
- Routability-driven global placement, against the global router's overflow: the
  placement came out the same (overflow 67 both ways).

Overflow and the scan enable tree
---------------------------------

The rotation's netlist gave 47 gcell edges over capacity at global route with release
3.1's settings (release 3.1: 6), because the four ring memories' read words now meet in
one multiplexer before the window. The clock leaves raised it to 104 and the scan enable
tree, built and kept as planned, brought it back to 67, since repair no longer strings
buffers along its nets. The kept layout, which also has the hole fill's gates, has 92
(``reports/grt.rpt`` of the build of commit ``d291a4e``): 61 congestion reports, all
vertical, 57 of them in the centre column at y = 400 to 500 um, among the filter's tap
nets and the line buffer's. The detailed router's first pass left 14,138
violations and its second none, and the routed layout passes the sign-off's DRC, so no
change was made for it.

The scan enable tree has 777 buffers in five levels (``buf_2`` leaves to a ``buf_16``
root at the south pin). ``make OUTLINE=power scan-enable-tree`` on the layout of commit
``d291a4e`` (the views' slow SPEF, the sign-off's capture constraints), beside the same
report on release 3.1's and 3.2's layouts:

==============================  ==============================  ==============================
Figure, capture, slow corner    Release 3.1 and 3.2             Release 4.0
==============================  ==============================  ==============================
cells in the tree               1,041 in 16 levels: 880         777 in 5 levels: 678
                                ``buf_1``/``inv_1``, 160 of     ``buf_2``, 85 ``buf_4``, 11
                                sizes 2 and 4, one delay cell   ``buf_8``, 3 ``buf_16``
cells driving a single load     25                              0
sinks over 500 um from their    11 clock gates (up to 1,310     14 clock gates (up to 1,425
driver                          um), no scan flop               um), 3 scan flops (578 um)
sinks                           5,346 scan flops, 50 gates      5,365 scan flops, 56 gates
latest at a scan flop           7.015 ns                        1.997 ns
latest at a clock gate          6.142 ns                        2.101 ns
worst slew at a sink            0.966 ns (a capture gate of     1.056 ns (a capture gate of
                                W0's port)                      W4's port)
worst slew inside the tree      1.271 ns                        0.302 ns
==============================  ==============================  ==============================

The worst sink slew is a weakness of the designed tree: the tree is built from the
cells' places at scan stitching, and the clock-tree stage then moves the clock gates.
Fourteen of the 56 gates end more than 500 um (Manhattan, between cell centres) from the
leaf buffer that drives them, the three capture gates of W4's port the farthest.
Release 3.1's repair strings show the same effect on 11 of their 50 gates. No limit is
crossed: the sign-off's electrical checks pass in ``capture`` at every corner, and its
capture setup (+8.036 ns) and hold (+0.091 ns) are met. Rebuilding the leaves after the
clock tree was not done for this release. The views' capture reports give
``scan_en`` setup +8.224 ns (release 3.1: +3.996 ns) and hold +0.434 ns at a scan flop
and +0.657 ns at a clock gate (release 3.1: +0.589 and +0.951 ns).
It draws no power in the workload, because ``scan_en`` is held at 0.

Release 4.0
-----------

.. image:: ../doc/figures/layout_power.png

Release 4.0's routed layout (``make OUTLINE=power layout-picture`` on the layout of commit
``d291a4e``): the eight memories in release 2.0's compact places, the core cells in the
centre column and the channels between the memories.

The first sign-off run of ``dpf_power`` on the layout of commit ``0eea67d`` gave 82.65
mW, 12.12 mW under release 3.2 and 3.35 mW under the goal (``power_mw`` at most 86.0):

=======================  ===========  ===========  ========
Figure (mW)              Release 3.2  Release 4.0  Change
=======================  ===========  ===========  ========
power                    94.77        82.65        -12.12
internal                 78.49        66.96        -11.53
switching                16.27        15.68        -0.59
leakage                  0.01         0.01         0.00
memories (macro)         43.79        35.86        -7.93
clock network            11.13        8.20         -2.93
registers and latches    28.41        27.07        -1.34
other cells              11.44        11.52        +0.08
=======================  ===========  ===========  ========

By unit and class (``scripts/power_breakdown.py`` on that run's table; the views keep
it as ``power.txt``):

=================================  ===========  ===========
Class                              Release 3.2  Release 4.0
=================================  ===========  ===========
W1, W2, W3, W4                     23.34        15.41 (3.87, 3.82, 3.86, 3.86)
W0, H0, H1, C                      20.45        20.46
clock tree buffers                 10.86        7.92 (1445 buffers)
line buffer registers              8.80         8.48
bilateral filter registers         13.04        13.04
bilateral filter logic             7.34         7.40
hole fill registers                4.51         3.53
hole fill logic                    0.38         0.39
repair, hold and port buffers,     2.66         2.66
repair logic
spare cells                        0.38         0.38
other units and cells              3.01         2.98
=================================  ===========  ===========

The memories gave 7.93 mW, as the plan derived from the sign-off's evaluation of the
Liberty, the clock tree 2.94 mW, and the hole fill's registers 0.98 mW (its capture,
hold and ``c_fourth`` registers from 1.56 to 0.54 mW). The line buffers' registers fell
by 0.32 mW, because only one ring data register loads in a write slot instead of four.
The 96-bit ring select and the write bus to four data registers added about 0.1 mW of
logic.

The estimates against this figure:

==================================================  ======  =====================
Estimate                                            mW      Pins named by the
                                                                activity
==================================================  ======  =====================
release 3.2's activity, ring scaled, repair stage   84.35   65%
release 3.2's activity, ring scaled, routed (flow   83.78   65%
SPEF)
release 4.0's activity, repair stage                82.58   100%
release 4.0's activity, routed (flow SPEF)          81.95   100%
sign-off                                            82.65
==================================================  ======  =====================

With release 3.2's activity the estimate read 1.1 to 1.7 mW high, on the safe side,
mostly in the gates whose names changed. With the design's own activity it reads within
0.1 mW at the repair stage and 0.7 mW low on the routed layout, as on release 3.1.
