Placement trial
===============

The first placement of the synthesized netlist (``KERNEL_TAPS`` 21, 26,972 cells with
5,206 registers) was run through floorplan, power grid, scan swap and timing-driven
global placement with ``make place``. It was made to check the channel heights against
their contents, and to read the SRAM paths before the clock tree exists. All timing
below is at the slow corner (1.08 V, 125 C) with the functional constraints, ideal
clocks, 5% on-chip variation and wire parasitics estimated from placement. Every run
compared here used the same netlist.

Outline
-------

The outline follows from the scan-swapped netlist. Every flop is counted at the area
of its scan twin, because the swap comes after the floorplan.

================================  ======================
Figure                            Value
================================  ======================
cell area, as synthesized         457,657 um2
cell area, scan-swapped           533,223 um2
macro area (8 SRAMs)              1,200,819 um2
core at 56% utilization           3,096,504 um2
core                              2100.48 x 1474.20 um
aspect (width to height)          1.425
die                               2120.64 x 1496.88 um
================================  ======================

The height must hold the west stack of five macros and three channels (1356.7 um with
the final channels), and the width two macro columns, their halos and a central column
of at least 400 um (1979 um). At this core area that allows aspects from 1.26 to 1.68,
and the target of 1.43 lies near the middle of the part of it that the outline's limit
of 1.2 to 1.6 leaves. The height above the west stack (98 um) is added to channel A.

Channel heights
---------------

The first trial used the planned heights (A 150 um, B 110 um, C, D and E 80 um).
Density is the cell area placed in a channel over its row area. Overflow is the global
router's demand above capacity, summed over the channel's gcells and layers.

========  ====================  ====================  ====================
Region    trial 1               trial 2 (D 110 um)    final (B 150, D 130)
========  ====================  ====================  ====================
A         38.8%, 0              38.5%, 0              39.8%, 2
B         47.9%, 212            48.3%, 232            46.2%, 67
C         30.4%, 0              30.4%, 0              30.3%, 0
D         57.7%, 0              53.4%, 1              48.9%, 0
E         26.9%, 0              26.7%, 0              25.6%, 0
central   37.9%, 13             37.5%, 2              37.7%, 13
core      31.3%, 297            31.3%, 314            31.2%, 104
========  ====================  ====================  ====================

The input hold repair still has to place two delay cells on each of the 76 timed
inputs of every SRAM, about 2,500 um2 at each pin edge. Channel D serves H0 and H1, so
it gains about 5,000 um2. At 80 um it would reach 67%, and at 110 um 60%. At 130 um the
placer moved more of the horizontal passes into it, and over three placement seeds it
held 48% to 51% before the hold cells, 54% to 56% with them. Channels A, B, C
and E stay below 52% with their hold cells.

Channel B overflowed at its east half, where the wires from the pin edges of W2 and W3
turn into the central column (gcells at x 400 to 800 um and y 850 to 1000 um, most on
Metal3). Over three seeds with channel D at 110 um, its overflow was 232 to 351 at
110 um, 114 to 230 at 130 um and 76 to 112 at 150 um, so it was widened to 150 um.
With channel D at 130 um as well, it was 63 to 199. The extra 40 um came out of the
spare height of channel A, which stays below 40%. The remaining overflow is left to
the detailed router, and must be checked again once the hold cells are in.

The place stage also repairs slew and setup after global placement. Without that,
four runs in eight left a select net of the line buffers (``capture_select``) buffered
as a chain of over 20 small inverters, and missed setup by up to 1.9 ns. With it, the
final channels met setup in all three seeds, with 0.64 to 0.68 ns to spare.

Timing
------

From ``build/pnr/reports/placed.rpt`` of the final run::

    setup WNS                 0.000 ns
    setup TNS                 0.000 ns
    worst setup slack         0.684 ns
    worst hold slack          -0.687 ns

======  ================  ================
SRAM    read slack (ns)   input hold (ns)
======  ================  ================
W0      0.742             -0.579
W1      0.819             -0.554
W2      0.684             -0.472
W3      0.687             -0.481
W4      0.803             -0.503
H0      1.068             -0.666
H1      1.072             -0.687
C       1.051             -0.681
======  ================  ================

The worst setup path is the read of W2, from ``A_CLK`` through 6.8 ns of clock to
output. The line-buffer reads leave about 0.3 ns less than the hole-fill reads,
because each line-buffer ``A_DOUT`` bit drives three capture registers, each through
an enable gate (``sg13g2_a22oi_1`` and an inverter). The Specification (Memories) asks
for no logic between ``A_DOUT`` and its capture register, so this is left to the
line-buffer RTL. Every hold miss at the SRAM inputs is expected here, since hold is
repaired after the clock tree.

Not checked
-----------

The clock is ideal and the SRAM figures rest on the macros' Liberty models, so every
figure above is an estimate. No hold repair, clock tree or detailed route was run. The
scan flops hold their own output on the scan data input until the chains are stitched.
The power grid was checked for connection only, and its drop was not analysed.
