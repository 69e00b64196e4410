Specification
=============

``dpf`` is the depth post-filter of the stereo depth processor: a flat hard block in
IHP SG13G2 that removes flying pixels, smooths disparity with a joint bilateral filter
guided by the infrared image, and fills holes, at one pixel per clock and 118.8 MHz.
It sits between the stereo matcher, which abuts its west edge, and the output
formatter, across the die to the east. The behaviour at the ports is specified in the
Interface document. This document describes how the block is built.

Data flow
---------

Output row ``r - 5`` leaves while input row ``r`` arrives, and pixel order within a row
is kept. Flying-pixel removal holds one row, the filter window two more to its centre,
and hole fill two.

==================  ==============================  =================================
Unit                Modules                         Function
==================  ==============================  =================================
Input               ``dpf_input``                   input registers at the west edge,
                                                    ``s_axis_tready``
Configuration       ``dpf_config``                  shadow and active registers,
                                                    64x6 weight table
Frame control       ``dpf_frame``                   beat, row and column, flush,
                                                    malformed-input detection
Line buffers        ``dpf_linebuf``                 five window rows in W0 to W4
Flying pixels       ``dpf_fpr``                     3x3 test, row above after removal
Bilateral filter    ``dpf_jbf``, ``dpf_jbf_tap``,   window, tap lanes, weight table
                    ``dpf_divider``                 read, adder trees, divider
Hole fill           ``dpf_holefill``                three passes in H0, H1 and C
Output              ``dpf_output``                  output registers at the east edge
Wrappers            ``dpf_sram``,                   SRAM macro, clock gate, reset
                    ``dpf_clock_gate``,             synchronizer
                    ``dpf_reset_sync``
==================  ==============================  =================================

Pipeline
--------

Beats
~~~~~

Every pipeline stage advances on a beat. ``dpf_frame`` decides in each cycle whether
the cycle is a beat (``beat``), from the input register and its own flush counter. The
decision is combinational from registers, because every stage register of the block
loads at the end of a beat cycle. On a beat, ``dpf_frame`` loads the stage-0 registers
with the beat's pixel (zero for a flush beat), row and column (``f_pixel``, ``f_row``,
``f_col``). The pipeline holds a sequence of items, one per beat, numbered by their
order in the frame: after beat ``k`` the stage-0 registers hold item ``k`` and a stage
of depth ``s`` holds item ``k - s``. An item's row and column follow from its number,
``width`` items to a row.

No unit carries coordinates with its data. Each unit computes the row and column of
the item it works on from ``f_row`` and ``f_col`` and its own constant offset, as
``R`` rows and ``A`` columns back, with one row borrow where ``f_col < A``. Every
column offset is at most 32, which is why the width is at least 32. A row that comes
out negative lies before the current frame. Because the frame-start beat sets
``f_row`` and ``f_col`` to zero, every item that is still in flight from an abandoned
frame then has a negative row, and no pixel of it can leave. No stage carries a valid
flag, and nothing is cleared at a frame start.

Positions outside the image, including every row before the frame and every flush
row, are masked by these coordinates before any arithmetic. SRAM contents are never
trusted across rows that the frame has not written.

Latency
~~~~~~~

The in-row latency ``L`` is 32 beats, made up of the unit depths below. A unit's depth
is counted in items from the stage-0 registers to its own output registers, so after
beat ``k`` the unit's output holds the result that belongs to item ``k - depth``. A unit
that needs fewer stages than its budget pads the difference with beat-gated registers.

=======================  ==========  =====  ===========================================
Unit                     Rows        Depth  Output after beat ``k``
=======================  ==========  =====  ===========================================
line buffers and FPR     1 and 2     8      window column, ``P`` at rows ``r - 5`` to
                                            ``r - 1``, column ``c``
filter                   2           24     ``F``, ``eh`` and ``ev`` at row ``r - 3``,
                                            column ``c``
hole fill                2           31     ``O`` at row ``r - 5``, column ``c``
output                   0           32     output registers
=======================  ==========  =====  ===========================================

Here ``(r, c)`` is the row and column of item ``k - depth``. The window column leaves
the line buffers eight items after its input, the filter adds 16 (two columns of
look-ahead, the weight stage, the multipliers, two adder stages, six divider stages and
its output), and hole fill adds 7.

Memories
--------

Eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros (784.48 by 191.34 um, single port,
one-cycle access, all pins on one long edge, Metal1 to Metal4 blocked) stand behind
``dpf_sram``. Their BIST inputs are tied inactive, ``A_BM`` and ``A_DLY`` high. A read
drives ``A_DOUT`` after the edge that ends the read cycle, about 6.5 ns later at the
slow corner, and ``A_DOUT`` holds until the next read. Read data is therefore captured
by a register that loads at the end of the cycle after the read, whether that cycle is
a beat or not, with no logic between ``A_DOUT`` and that register.

======  ==================================  =============  =====  =======================
Memory  Holds                               Packing        Words  Accesses
======  ==================================  =============  =====  =======================
W0      input row, FPR centre row           8 pixels of    480    3 reads and 3 writes
                                            24 bits in 3          in each group of 8
                                            words                 beats
W1      FPR output, window row ``y + 1``    as W0          480    as W0
W2-W4   window rows ``y`` to ``y - 2``      as W0          480    as W0
H0      filter output and left-to-right     3 pixels a     427    read then write of one
        candidate, reversed in place        word                  word, 2 in 3 beats
H1      merged horizontal result,           as H0          427    as H0
        reversed back in place
C       top-down state of each column       4 columns of   320    read then write, 2 in
                                            16 bits               4 beats
======  ==================================  =============  =====  =======================

Every access is issued on a beat, so the schedules follow the beats and need no idle
cycles. Because the width is a multiple of 8, a row is a whole number of W groups, and
groups run on across row ends.

W0 to W4 run in step on one address schedule. In the group of beats ``8g`` to
``8g + 7`` the memories read the three words of group ``g + 1`` in slots 0 to 2 and
write in slots 3 to 5. W0 and W1 write the group that their pack registers completed
last. W2 to W4 each write, at the address just read, the word that the memory before
them returned, so a window row moves down one memory per row with no group held in
flops.

H0 and H1 are reversed in place. Within a row the slots are visited in one direction,
and each word is read before its first pixel is needed and written after its last
pixel is known, at the same address. The next row visits the slots in the other
direction, so it reads the row just written in reverse order. The first words read in
a row are the last written in the row before. They are forwarded from the write
registers rather than read back from the SRAM: every read whose word has a write that
would not yet be visible to the read takes that write's data instead. Depending on
the width modulo 3, the last word of a row holds one, two or three pixels, so up to two
words are forwarded at each turnaround.

C is read and written in raster order once a row.

Clocks, reset and test
----------------------

There is one clock, ``clk``. Stage data registers are clock-gated on ``beat`` through
``dpf_clock_gate``, which wraps ``sg13g2_slgcp_1`` with its test enable on ``scan_en``.
The output data register (``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``) is gated on
the same condition that sets ``m_axis_tvalid`` in the next cycle (a beat, not a frame
start, whose item lies inside the image), so it loads only for an output beat and holds
otherwise. The configuration shadow banks are gated on their write strobes, and the active set on
its frame-start load. ``m_axis_tvalid``, ``frame_error``, ``s_axis_tready``, the input
registers, hole fill's read-data capture and frame control load on every cycle. Each
word of a line buffer's read data is captured through a gate of its own, which opens in
the cycle after that word's read. Release 4.0 gates hole fill's read-data capture in the
same way ("Power reduction (release 4.0)").

``rst_n`` resets every flop asynchronously. ``dpf_reset_sync`` releases the internal
reset two rising edges after ``rst_n`` rises, and with ``test_mode`` at 1 passes
``rst_n`` straight through, so that scan controls every reset.

Every flop is scanned, in eight chains of equal length within one flop (release 3.1's
spare flops stand outside them, see "Spare cells and scan capture"). The scan ports
stand in the RTL, with ``scan_out`` tied low, and the layout flow swaps every flop for
its scan twin after the floorplan and stitches the chains by location after global
placement. A lockup latch (``sg13g2_dllrq_1``, open while the clock is low) joins two
flops of one chain wherever the chain passes from one clock-gate branch to another.
Each chain ends on a configuration register near its ``scan_out`` pin, so that
``scan_out`` is defined from reset on in the functional mode, and no chain ends on the
reset synchronizer's first stage. ``scan_en`` has its own buffer tree, with at most
eight loads a buffer.

Clock tree
~~~~~~~~~~

The tree is built for the slow corner, with at most eight sinks a buffer (the kit's
fanout limit), and the constraints are read again once it exists, so that port delays
count from the mean clock arrival at the registers. Its figures on the final layout,
from ``make clock-tree``:

=======================  ===============  ===============  ===============
Figure (func mode)       slow             typical          fast
=======================  ===============  ===============  ===============
insertion, registers     1.64 to 1.95 ns  1.03 to 1.22 ns  0.69 to 0.81 ns
skew at the registers    0.31 ns          0.19 ns          0.12 ns
skew at the SRAM clocks  0.22 ns          0.14 ns          0.09 ns
worst clock-pin slew     182 ps           117 ps           85 ps
=======================  ===============  ===============  ===============

The capture flops of every SRAM are clocked after the SRAM itself (0.02 to 0.29 ns),
which lengthens the SRAM read path by that much and never shortens its hold.

Test
~~~~

The chain definitions (flop order, ``scan_in`` and ``scan_out`` of each chain) are
written with the netlist (``make views``). A shift simulation of the routed netlist
(``make scan-shift``) passes a pattern through every chain.

The minimum ``rst_n`` pulse is one clock period. Reset acts on every flop at once and
asynchronously, so the pulse only has to exceed the flops' own minimum reset width,
which is well below a period. Nothing in the block needs clock edges during reset, and
the SRAMs are not reset.

Frame budgets
-------------

The flush must carry the last ``L`` output pixels of the frame out of the pipeline, so
it is five rows of ``width`` beats followed by ``L`` beats, with 32 idle cycles before
each run (Interface, "Frame timing"). For a frame whose last pixel has its beat
in cycle ``b``, the last flush beat is in cycle ``b + 5 * width + 192 + L``.

=================================  ========================  ================
Margin                             Rule                      At 1280 x 800
=================================  ========================  ================
horizontal blanking                none needed               160 cycles given
vertical blanking, last pixel to   at least ``5 * width``    6,625 cycles;
next frame start                   ``+ 193 + L`` cycles      36,161 given
in-row latency ``L``               32 beats                  32 beats
frame, first to last output beat                             1,151,231 cycles
=================================  ========================  ================

The mission's vertical blanking of 25 lines and 160 cycles puts the next frame start
36,161 cycles after the last pixel, 29,536 cycles more than the flush needs.

Timing budgets
--------------

Every path is a register-to-register path in one cycle of 8.417 ns at the slow corner,
with 250 ps setup uncertainty and 5% derates on cells and nets.

======================================  ===========  =======================================
Path                                    Estimate     Arrangement
======================================  ===========  =======================================
SRAM read, ``A_CLK`` to ``A_DOUT`` to   6.42 to      no logic after ``A_DOUT``, capture flop
capture flop                            6.73 ns      beside the pins, about 1 ns left for
                                                     wire, setup and skew after derating
SRAM input hold at slow                 up to        delay cells on every ``A_DIN``,
                                        1.05 ns      ``A_ADDR`` and control input
weight stage, window register to tap    about 6 ns   one cycle: difference, absolute value,
weight register                                      shift and clamp, 16:1 read of 6 bits
horizontal fill recurrence              about        one cycle, a loop that pipelining
                                        2.5 ns       cannot shorten
6 by 12 multiply                        about 5 ns   own stage
adder tree over the taps and centre     about 9 ns   two stages, carry-save then
                                                     carry-propagate
divider, 23 by 11 bits                  about 3 ns   two quotient bits a stage, six stages
                                        per bit
input ports                             3.4 ns       registered at the west edge
                                        outside
output ports                            4.2 ns       driven from registers at the east edge
                                        outside
======================================  ===========  =======================================

The SRAM clock-to-output figures are those of the kit's slow Liberty view, at the
slew and load range of its tables.

Floorplan
---------

The block is a rectangle with three columns. The west column holds the line buffers
W0 (bottom) to W4 (top), the east column hole fill's H0, H1 and C, and the central
column the filter. Each memory turns its pin edge toward a channel that holds its
capture, launch, hold-delay and tie cells.

.. image:: figures/layout.png
   :width: 600

=========  ==================  ============  ===========================================
Channel    Between             Height (um)   Contents
=========  ==================  ============  ===========================================
A          W0 and W1           150 + spare   input registers, flying-pixel removal, W0
                                             and W1 capture and launch
B          W2 and W3           150           W2 and W3 capture and launch
C          W4 and the top      80            W4 capture and launch
D          H0 and H1           130           horizontal passes, H0 and H1 capture
E          C and the top       80            top-down pass, output registers
=========  ==================  ============  ===========================================

Each channel is sized so that its cells, SRAM input hold cells included, stay below
60% of its row area. The placed trial (``runs/placement_trial.rst``) widened B from
110 um, where the wires turning from W2 and W3 into the central column overflowed, and
D from 80 um, which the hold cells of two pin edges would have filled to 67%. Facing
macro edges are 10 um apart, rounded up to whole rows (12.78 um), and every macro has a
5 um halo without cells.

Outline
~~~~~~~

The outline follows from 56% utilization, standard-cell area of the scan-swapped netlist
plus macro area over the core area, at a width to height of 1.43 within the limits of
1.2 to 1.6. The height must hold the west stack, five macros and channels A, B and C
(1,356.7 um), and the width two macro columns and a central column of at least 400 um.
The RTL is frozen at commit ``63f075c``, whose logic equals that of ``3f8159c``, and
the outline below is fixed from its scan-swapped netlist at 25 taps:

===================================  =====================
Figure                               Value
===================================  =====================
standard cells, scan-swapped         547,691 um2
macros, 8 x 784.48 x 191.34 um       1,200,819 um2
core area at 56%                     3,122,340 um2
core, width x height                 2,112.48 x 1,477.98 um
width to height                      1.429
die, with the core margins           2,132.64 x 1,500.66 um
central column                       533.5 um
===================================  =====================

The height left above the west stack (102 um) is given to channel A. After the freeze
an RTL change needs a reason from a report, a review or a failing test, recorded in its
commit, and the floorplan keeps this outline.

Pins and supply
~~~~~~~~~~~~~~~

``s_axis_*`` leave on the west edge beside channel A, ``m_axis_*`` and ``frame_error``
on the east edge beside channel E, and ``clk``, ``rst_n``, ``test_mode`` and ``scan_*``
within 300 um of the middle of the south edge.

The supply grid has Metal1 rails along the rows, horizontal Metal5 straps across the
core (1.2 um at a 75.6 um pitch) and over every macro (2 um at 18.9 um), where they
contact the macros' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, and vertical
TopMetal1 straps (4 um at 75.6 um), which are the block's supply pins. Nothing is
drawn on TopMetal2. Signals route on Metal1 to TopMetal1.

Compact outline
---------------

Release 2.0 builds the same netlist, constraints and targets in a second outline with
a die of at most 2,560,000 um2, 80% of the frozen outline's. The frozen outline leaves
the standard cells about 30% of the core beside the macros, and its west stack of five
memories (1,356.7 um) is what sets its height. Scaling that arrangement cannot reach the
goal: the west stack and a 400 um central column need a core of at least 1,979 by
1,357 um, a die of about 2.75 mm2. The compact outline therefore has its own macro
arrangement. The make variable ``OUTLINE`` selects it (``frozen`` or ``compact``).

Arrangement
~~~~~~~~~~~

Both macro columns hold four memories, in two facing pairs each, so that the channels of
the two columns line up and form two streets across the die at the heights of the data
that crosses it.

::

                                         north
            +-----------------------------------------------------------------+
            | W3  pins down        |                  | W4  pins down         |
            | B: W2, W3 capture    |  window, 20 tap  | E: top-down pass,     |-> m_axis_*
            |    and launch   ---- W3 to W4 bus ----> |    W4, output regs    |   frame_error
            | W2  pins up          |  lanes, weight   | C   pins up           |
            | W1  pins down        |  table, adder    | H1  pins down         |
    s_axis_*| A: input, FPR, W0   |  trees, divider  | D: horizontal passes, |
         -> |    and W1            |  ----- filter output to H0 ------->      |
            | W0  pins up          |                  | H0  pins up           |
            +-----------------------------------------------------------------+
                        south: clk, rst_n, test_mode, scan_* at the middle

W0 and W1 face channel A, where the input registers, flying-pixel removal and the two
memories' capture and launch registers sit beside the west pins. W2 and W3 face channel
B. The east column pairs H0 and H1 on channel D as before, and C faces channel E with
W4. W4 moves to the east column because a column of five cannot fit the height. It is
the memory whose data crosses the die most cheaply: it is written with the 64-bit word
that W3 returned, captured in channel B at the same height as channel E, and its read
word joins the window in the central column, which both columns border. The filter
output enters H0 through channel D, at the height of channel A, and the output leaves
from channel E on the east edge. Data therefore enters at the lower west, is filtered in
the middle and leaves at the upper east, and the only buses that cross the central
column run along the two streets.

.. image:: figures/layout_compact.png
   :width: 600

The routed compact layout, drawn from its GDS by ``make OUTLINE=compact
layout-picture``, shows the two streets and the central column, with the routing on
Metal2 (blue), Metal3 (green) and Metal4 (orange) (``runs/compact_floorplan.rst``).

Channels and outline
~~~~~~~~~~~~~~~~~~~~

The channels are sized from their contents at no more than 60% of their row area, with
the cell areas of the frozen outline's placement per channel and about 4,000 um2 of
SRAM input hold cells for each memory edge. A channel spans the column's width of
784.48 um, and its rows lose the two 5 um halos.

=======  ==============================  ============  ===========  ===========  =======
Channel  Contents                        Cells, um2    Height (um)  Rows, um2    Density
=======  ==============================  ============  ===========  ===========  =======
A        input registers, FPR, W0, W1    79,000        243.4        183,000      43%
B        W2 and W3                       55,000        216.9        162,000      34%
D        horizontal passes, H0, H1       54,000        243.4        183,000      30%
E        top-down pass, output, C, W4    43,000        216.9        162,000      27%
=======  ==============================  ============  ===========  ===========  =======

The width is two macro columns, two halos and a central column of 400 um, the
least that the frozen plan gave the filter, which is 1,979.04 um on the site grid. At
the aspect limit of 1.6 the core must then be at least 1,236.9 um tall, which is 328
rows (1,239.84 um). A column of four memories and one macro gap takes 778.1 um, which
leaves 461.7 um for the two channels of each column, and they are split so that A and D,
which hold the most, are the taller.

=====================================================  ======================
Figure                                                 Value
=====================================================  ======================
core, width x height                                   1,979.04 x 1,239.84 um
width to height                                        1.596
die, with the frozen outline's core margins            1,999.20 x 1,262.52 um
die area                                               2,524,030 um2 (78.9%)
central column                                         400.1 um
macros and scan-swapped cells over the core            71.3%
scan-swapped cells over the core beside the macros     46.7%
=====================================================  ======================

The second utilization counts the core less the macros and their halos
(1,174,008 um2).

Every cell of the final layout is budgeted by region, at the frozen outline's final
620,264 um2, which adds the clock tree, the repair buffers and the hold cells to the
scan-swapped netlist. The channels' contents above, hold cells included, take 231,000
um2 and the filter 283,000 um2. The remaining 106,000 um2 are configuration, frame
control, the clock tree and repair buffers, which have no pin edge to stay beside. The
central column holds at most 60% (297,600 um2), so about 92,000 um2 of cells must sit
in the mouths of the channels, where the central column meets them at both ends. The
placer's target density of 60% does this on its own, and the placement is judged per
region against the same 60%.

==============================  ============  ===========  =======
Region                          Cells, um2    Rows, um2    Density
==============================  ============  ===========  =======
central column                  297,600       496,000      60%
channels A, B, D and E          322,700       690,000      47%
total                           620,300       1,186,000    52%
==============================  ============  ===========  =======

Besides the buses along the streets, the window rows climb the central column between
them: the W1 word and the FPR row from channel A to the window, about 625 um up. The
central column has about 1,666 vertical tracks on Metal2 and Metal4, against a few
hundred such nets.

Macro positions are whole rows from the core's south edge. The lower pair stands on
rows 0 and 115, after channel A or D rounded up to whole rows (243.36 um), and the
upper pair is counted down from the north edge, so its top macro cannot pass it: W3
and W4 start on row 277, with 1.44 um left above them, and W2 and C on row 169, one
macro gap above W1 and H1. Facing macro edges are 12.78 um apart as before, and every
macro keeps its 5 um halo.

The compact outline signs off with its own configuration, ``dpf_compact``, which takes
the same limits apart from the die area, and the floorplan check holds each outline to
its own utilization, die area, columns and pin regions.

Pins and supply
~~~~~~~~~~~~~~~

``s_axis_*`` leave on the west edge beside channel A, ``m_axis_*`` and ``frame_error``
on the east edge beside channel E, and ``clk``, ``rst_n``, ``test_mode`` and ``scan_*``
within 300 um of the middle of the south edge, in the central column. The supply grid
has the frozen outline's layers, widths and pitches. The TopMetal1 straps are the
supply pins, and the feed points from the chip's TopMetal2 grid sit on its 151.2 um
pitch (Integration, "Supply"). Because the drops of the chip's grid and the block's add,
the block keeps the frozen outline's share of the 3% limit, 0.1% of the supply per
rail (Integration, "Supply").

Functional ECO
--------------

Release 2.1 changes one rule at the output: a pixel whose disparity is 0 leaves with
confidence 0, in every bypass setting (Interface, "Output beats"). With hole fill
bypassed, releases 1.0 and 2.0 pass an invalid input pixel's confidence through to the
port. The change is made as a functional ECO on release 2.0's routed database, so the
RTL, constraints, testbench and cases stay as released, and make still rebuilds both
released layouts byte for byte. Release 2.1 exists in the compact outline only, and
``OUTLINE=eco`` builds it.

Change
~~~~~~

Only the data input of four registers changes. Every other register, port and net of
release 2.0 keeps its function.

=============================================  ==============================================
Register                                       Next state
=============================================  ==============================================
``u_output.m_axis_tdata[15:12]`` (confidence)  ``fill_pixel[15:12]`` where ``fill_pixel[11:0]``
                                               is not 0, else 0
=============================================  ==============================================

The zero detect reads ``u_holefill.fill_pixel[11:0]``, which the same register already
loads as the disparity, so the rule needs no new state. No register is added or
removed, and the output data register keeps its clock gate and enable (see `Clocks,
reset and test`_), its reset and its place in its scan chain. The clock tree and the
eight chains therefore stay as released, and so do the chain definitions. The register
loads only through the new rule, so the value held while ``m_axis_tvalid`` is 0 follows
it, and the reset value (0) already does. In shift mode the flops take ``SCD``, not ``D``,
so shifting is unchanged. A capture in test mode loads the new function, though, so
capture responses of patterns made for release 2.0 change where ``fill_pixel[11:0]`` is
0 and its confidence is not, and the chip's patterns must be made again for release 2.1.

The patches in ``eco/`` carry the change: ``rtl.patch`` (``dpf_output``), ``model.patch``
(the model's output word), ``cases.patch`` (the case generator, with the run
``eco_invalid``), ``tb.patch`` (the testbench's case folder, a check of the rule on every
output beat and the ``+next`` argument) and ``design.patch`` (the design description of the
patched copies). ``make eco-sources`` applies them to copies under ``build/eco`` and stops
when a hunk no longer applies exactly. The cases of release 2.1 are in
``tests/cases/eco``, beside the released ones, and the released runs regenerated by the
patched model are among them. The sign-off command takes at most twelve bench runs, so
its configuration runs ``eco_invalid`` after ``reset`` in one simulation
(``+test=reset +next=eco_invalid``). ``make bench-eco`` runs it alone as well.

``eco_invalid`` has frames in all eight bypass settings, with hole fill bypassed in
half of them. Invalid input pixels of confidence 1 to 15 sit at the corners and along
the first and last rows and columns and inside, next to valid pixels whose disparity
has a single bit set (1 to 2048), so that a zero detect that misses a bit changes a
valid pixel. A frame is abandoned in the middle of its flush, and three resets (one
functional, one in test mode, one with the clock stopped) cut frames while output is
leaving, each followed by a frame whose first output pixel is invalid with
confidence 15.

ECO stage
~~~~~~~~~

The patched RTL is synthesized with the release's script. The stage then copies the
fan-in cones of the four registers from that netlist into the routed database of
release 2.0. Registers keep their names through synthesis and layout, so a cone's
leaves are found by register name, while its gates and nets are new (``eco_cell_*``,
``eco_net_*``). The gates that drove only the old data inputs are then removed. In the
routed database of release 2.0 the four data inputs are driven straight from the
``fill_pixel[15:12]`` flops, with no repair or hold buffer between, so there are none.

The released database holds no spare cells, so the new gates are placed in the base
layers beside the output register. Only fill cells within 20 um of the four registers
are taken out to make room, every other cell is held, and fill is put back around the
new gates. Only the nets whose pins changed lose their wiring and are routed again. The
router may move a few neighbouring wires to clear spacing around the new ones. The
stage fails on a router violation, and the final stage fails on an antenna violation,
since the plan adds no diode. The final stage then writes the DEF, GDS, netlist and
parasitics and checks the layout as for the released outlines.

The layout keeps the ports, pin shapes and order, die and core, clock tree cells and
sinks, and the place and size of every release 2.0 cell. The sign-off configuration
``dpf_eco`` (the limits of ``dpf_compact``) holds these as a ``[frozen]`` comparison with
the rebuilt release 2.0 database. That comparison does not count fill cells and does
not look at wires or connections, so the project's own check ``make OUTLINE=eco
eco-wires`` compares the wiring of the two layouts: every changed net must be rerouted,
at most 8 other nets may be, and none of them may be a clock net or a port net. The
supply grid is judged by the sign-off command's grid and drop checks, and the chains by
the scan shift simulation of the ECO's netlist.

Targets
~~~~~~~

The counts follow from the resynthesized cone and release 2.0's routed netlist.

==================  ===========  ================================================================
Figure              Target       Derivation
==================  ===========  ================================================================
cells added         8            the cone in the new netlist: three 4-input NOR gates on the
                                 twelve disparity bits, a 3-input NAND, and an AND2 for each
                                 confidence bit
cells removed       0            release 2.0 drives the four data inputs straight from
                                 ``fill_pixel[15:12]``
cells moved         0            every other cell is held
cells resized       0            the stage resizes nothing
nets rerouted       32           8 new nets, the 16 ``fill_pixel`` nets whose loads change (12
                                 gain a NOR input, 4 trade the register's input for an AND
                                 input), and up to 8 neighbours that the router may move
setup slack         +0.781 ns    release 2.0's +0.791 ns at the slow corner, less 0.01 ns; the
                                 changed paths gain three gates (about 0.6 ns) on 6.6 ns of
                                 slack and do not reach the block's worst paths (memory reads)
hold slack          +0.050 ns    release 2.0's +0.060 ns at the fast corner, less 0.01 ns; the
                                 changed paths only get longer, and the other loads of the
                                 ``fill_pixel`` nets see one more gate input and a rerouted
                                 wire, a few picoseconds either way
==================  ===========  ================================================================

All six stand as goals in ``dpf_eco``, the counts on the frozen comparison's figures and
the slack on the sign-off run's worst slack over every corner and mode.

120 frames/s grade
------------------

The camera's 120 frames/s mode sends the same 1280 x 800 image in the same frame of
1,440 by 825 clocks, so the block runs at 142.56 MHz, a period of 7.014 ns. Release 3.0
is that speed grade: release 2.1's function (the released RTL with ``eco/rtl.patch``),
synthesized and laid out again for 7.014 ns in release 2.0's outline and with its pins,
so that the chip takes either grade in the same place with the same LEF. The RTL,
testbench and cases stay as released, only the functional constraints are new, and the
targets other than the period and the rate stay as they are: 250 ps and 50 ps of uncertainty, 5% derates, 3.4 ns of input
and 4.2 ns of output delay, scan shift at 50 MHz in eight balanced chains, 3% static
drop, Metal1 to TopMetal1, and the weight stage in one cycle. The sustained rate must
reach 122.88 Mpixel/s. ``OUTLINE=120fps`` builds the grade in its own folders, and its
sign-off configuration is ``dpf_120fps``.

What the grade keeps and changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: figures/layout_120fps.png
   :width: 600

The picture is the grade's routed layout, drawn from its GDS by ``make OUTLINE=120fps
layout-picture``.


===================================  ========================================================
Item                                 In the grade
===================================  ========================================================
RTL, testbench, cases                release 2.1's patched copies; the bench runs at 7.014 ns
constraints                          ``constraints/dpf_120fps_func.sdc`` (release 2.1's
                                     functional file with the period and the reset's
                                     one-period bound at 7.014 ns); shift mode unchanged
die, core, macro places, channels    release 2.0's; the trial below met every path class
                                     but the memory read in this arrangement
pins, LEF                            release 2.0's, held by the ``[frozen]`` comparison
supply grid and feed points          release 2.0's
netlist, placement, clock tree,      new, from synthesis for 7.014 ns
chains, routing
SRAM clock pins                      clocked early against their capture registers
SRAM inputs driven from afar         a buffer at the pin edge (below)
===================================  ========================================================

Trial
~~~~~

Release 2.1's RTL was synthesized for 7.014 ns with the release's script (27,524 cells)
and placed in the compact outline with release 2.0's scripts (``runs/speed_grade.rst``).
Only the memory reads failed, at placement and after a first clock tree. Release 2.0's
routed layout, timed at 7.014 ns with its extracted wires, fails in more classes, since
its cells were sized for 8.417 ns:

==========================  =========================  =========================  =========================
Class                       Release 2.0 routed         Trial, placed              Trial, first tree
==========================  =========================  =========================  =========================
SRAM read, line buffer      944, -0.337 ns             944, -0.361 ns             944, -0.360 ns
SRAM read, hole fill        175, -0.387 ns             175, -0.327 ns             175, -0.381 ns
weight stage                80, -0.376 ns              met                        met (+0.153 ns)
line-buffer word (W1, W2)   3, -0.672 ns               met                        met
other                       26, -0.546 ns              met                        met
==========================  =========================  =========================  =========================

Figures are failing setup endpoints and the worst slack at the slow corner.

Path budgets at 7.014 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The memory read is the one path that synthesis and sizing cannot shorten. The macro's
slow view gives 6.42 to 6.73 ns from ``A_CLK`` to ``A_DOUT`` over its tables, 6.48 to
6.49 ns at the tree's clock slew (182 ps) and the layout's loads, and 6.80 to 6.82 ns
with the 5% late derate. The capture flop asks 0.31 to 0.34 ns of setup. With 250 ps of
uncertainty, and 0.05 to 0.08 ns for the derate on the longer clock path of the capture
register, the read needs

    offset >= 6.82 + 0.34 + 0.25 + 0.08 - 7.014 = 0.48 ns

between the SRAM's clock pin and its earliest capture register at the slow corner. The
plan aims each SRAM 0.70 ns ahead of its earliest capture register and never less, and
holds the routed offset to 0.50 to 1.00 ns. The offset is taken from the SRAM's inputs,
which lose it and the launch registers' skew. Their setup is at most 0.97 ns in the
slow view (``A_MEN`` and ``A_WEN`` at the 0.38 ns slew limit), and negative for
``A_ADDR`` and ``A_DIN``. The worst of them in the trial, the memory enable of H0, H1 and
C, which comes from ``u_input`` through hole fill's access logic, had 2.0 ns of setup
slack with no offset, so 1.00 ns is the most that the band allows.

====================================  ==================  ================================================
Path class                            Need at 7.014 ns    Arrangement
====================================  ==================  ================================================
SRAM read, ``A_CLK`` to capture       offset >= 0.48 ns   SRAM clock 0.70 ns or more before the earliest
                                                          capture register (slow), 0.50 to 1.00 ns routed
SRAM inputs, setup                    offset + skew       launch registers in the channel; the offset comes
                                      <= 2.0 ns           from their slack
SRAM inputs, hold                     0.42 ns fast,       the offset adds to hold, so few delay cells
                                      1.10 ns slow        remain; an input driven from over 150 um away
                                                          gets a buffer at the pin edge for its 0.38 ns
                                                          slew limit
weight stage                          one cycle           synthesis for 7.014 ns, sizing; no multicycle
                                                          path and no second stage
horizontal fill recurrences           one cycle           synthesis and sizing; they met in the trial
divider, two bits a stage             one cycle           synthesis and sizing; met in the trial
line-buffer words (W1 to W2, W3 to    one cycle           the W1 to W2 word crosses W1 and W2 (over 400 um
W4)                                                       where no cell can stand): buffer at the W2 pin
                                                          edge; the W3 to W4 word is buffered in the
                                                          central column
input ports                           3.4 ns outside      registered at the west edge, 3.36 ns left
output ports                          4.2 ns outside      driven from registers at the east edge, 2.56 ns
                                                          left
====================================  ==================  ================================================

The routed figures of each class are in ``runs/speed_grade.rst``.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The offset is built into the clock tree by ``flow/sram_clock.tcl``, which the clock-tree
stage runs where the settings give ``sram_clock_advance``. The SRAM clock pins are found
as the macro pins on the clock port's net. They leave the tree builder, which then
balances the registers alone. For each SRAM the script then finds the capture registers
(the registers that ``A_DOUT`` reaches), and walks up the tree from one of them to the
root, starting above the word's clock gate (hole fill's capture registers have none
before release 4.0). A buffer of its own beside the macro drives ``A_CLK``, and its
input is moved up that walk until the arrival at ``A_CLK`` is at or before the aim (the
earliest capture register less 0.70 ns). The stage fails if the root is reached first.
The SRAM is never fed below a clock gate, so its clock does not stop with a capture
enable, and ``make clock-tree`` fails where an SRAM clock pin stands behind one. The offsets are reported after the tree (``reports/sram_clock.rpt``) and
measured on the routed layout by ``make clock-tree`` at every corner and mode, where they
are listed against the plan and left out of the register skew. At the slow corner each
must lie between 0.50 and 1.00 ns.

The tree builder bounds the skew at the registers to 0.15 ns (with its own reserve for
routing), and the sign-off command holds the port registers to 3% of the period or
500 ps of their mean arrival at every corner. The tapped nets gain one load each, and
the kit's fanout limit of 8 on clock nets is held by sign-off's electrical check.

At the fast corner the tree's delays shrink to about 45% and so does the offset. The
read then has over 2 ns of margin (clock to ``A_DOUT`` 2.35 ns against the same period),
and hold at the SRAM inputs gains the offset, so it needs fewer delay cells than
release 2.0, not more. The capture registers' hold is met by the memory's 2.2 ns from
the clock to its outputs at the fast corner. In shift mode the SRAMs take no part: no
chain passes through them and the capture registers shift from their scan inputs.

Power and drop
~~~~~~~~~~~~~~

Dynamic power scales with the clock. Release 2.1 used 78.5 mW at the typical corner on
the workload's activity at 118.8 MHz, so the grade is planned near 94 mW at 142.56 MHz.
Release 2.1's static drop was 0.068% on VDD and 0.067% on VSS, so the grade's should be
near 0.082%, on the same grid and feed points. That is inside the block's 0.1% share of
the chip's 3% (Integration, "Supply"), as well as the limit. Both are measured by the
sign-off run on the grade's own activity.

Ports and hand-off
~~~~~~~~~~~~~~~~~~

The port budgets are absolute, so the block's own share of each port path shrinks by
the 1.403 ns cut from the period: 7.014 - 3.4 - 0.25 = 3.36 ns for an input to its
register, and 7.014 - 4.2 - 0.25 = 2.56 ns from the clock to an output. Both are
single registers at the edge, with under 1 ns of path. The port registers keep the
sign-off command's skew bound against the mean arrival.

For the chip the grade changes the clock period in its SDC (7.014 ns), the Liberty
models (their arcs come from the new layout), the GDS, netlist and parasitics, and the
test patterns (new chains). The LEF, pins, supply pins and feed points, and the chain
count stay as in release 2.0.

Spare cells and scan capture
----------------------------

Release 3.1 is the grade of release 3.0 with two things that a production block carries:
spare cells, so that a late functional change can be made in the metal layers alone, and
a timed scan capture. Its RTL, synthesized netlist, functional and shift constraints,
outline and pins are release 3.0's. The layout is new: the spare cells are placed after
global placement, and placement, chains, clock tree and routing follow from there. A
third mode, ``capture``, joins ``func`` and ``shift``. ``OUTLINE=spares`` builds it in
its own folders, with release 3.0's settings read before its own
(``flow/outline_spares.tcl``), and its sign-off configuration is ``dpf_spares``. The
release after it is a metal-only change on its routed database that may use these spares
and nothing else: no cell is placed, moved, removed or resized, and the base layers stay
as they are.

Spare cells
~~~~~~~~~~~

Each cluster holds one of each of the cells below, in one row of 53.3 um, with its own
tie cells.

=====================  =========================================================
Cell                   Use in a late change
=====================  =========================================================
``sg13g2_inv_2``       inverting a select, an enable or a control bit
``sg13g2_nand2_2``     gating a signal with a condition (an AND with the inverter)
``sg13g2_nor2_2``      forcing a bit to 0 or merging two conditions
``sg13g2_a21oi_1``     an added term in a select or a next-state equation
``sg13g2_o21ai_1``     the dual of the AOI, for a qualified clear
``sg13g2_xnor2_1``     a changed compare bit or a polarity under control
``sg13g2_mux2_1``      a bypass, a second source for a register, or the load
                       enable of the cluster's flop
``sg13g2_buf_8``       driving a few hundred micrometres to a far load
``sg13g2_sdfrbp_1``    a register added to a pipeline, with the block's reset
``sg13g2_tielo`` x 3   every spare input, at most eight on a tie cell
``sg13g2_tiehi``       the spare flop's reset, held inactive
=====================  =========================================================

A cluster holds six two-input or three-input gates, so a change of more gates takes the
nearest clusters in turn. Release 2.1's change, a 12-bit zero detect that gates four
register inputs, is fifteen gates, and in release 3.1's layout the three clusters
nearest the confidence bits of the output register stand about 90 to 270 um away. A register of several bits
takes a flop from as many clusters. Such changes are timed as made, at their real
distances.

A spare serves a change only if the wire to it and back still meets 7.014 ns. A cluster
whose centre is *d* away (along the axes) has its far cell up to *d* + 26.6 um away, and
the change adds about twice that to the net that it breaks. At the flow's estimate of
0.173 fF/um, *d* = 150 um gives 353 um and 61 fF. In the slow Liberty the spare then
takes 0.29 ns (``sg13g2_nand2_2``, falling) to 0.73 ns (``sg13g2_o21ai_1``, rising), the
driver of the broken net slows by 0.13 to 0.24 ns (drive 1) for the 31 fF to the spare,
and the wire adds about 0.02 ns. The spare's slow output edge raises the setup of a
capturing flop by up to 0.20 ns (0.32 ns at 0.1 ns of slew, 0.52 ns at 0.9 ns). A NAND2
change at the farthest point costs about 0.57 ns in all, an XNOR 0.93 ns and an OAI
1.05 ns. On release 3.0's routed layout at the slow corner (``make OUTLINE=120fps
endpoint-slack``), 15,627 of the 16,681 timed register inputs (93.7%) have at least
0.5 ns of slack, 15,303 (91.7%) at least 1.0 ns and 15,246 (91.4%) at least 1.1 ns. The
rest are the SRAM reads, the weight stage and the words between macros, which no spare
serves at any distance. A distance of 150 um therefore admits a one-gate change of any
kind of the cluster at over 91% of the register inputs, and it is the target: no
register may stand farther than 150 um from the centre of its nearest cluster.

The clusters are placed by ``flow/spares.tcl``, which the placement stage runs after
global placement and before legalization. It finds the standard-cell area by query, as
the core less every macro and its halo, in rectangles. Each rectangle gets the fewest
clusters in a regular grid for which no point of it lies more than 150 um from a cluster
centre, so that half the column pitch and half the row pitch add to 150 um at most:

========================  ==================  ========  ===============
Region                    Size, um            Grid      Farthest point
========================  ==================  ========  ===============
channels A and D          789.5 x 233.4       5 x 2     137.3 um
channels B and E          789.5 x 206.9       9 x 1     147.3 um
central column            399.8 x 1,239.8     3 x 8     144.1 um
========================  ==================  ========  ===============

That gives 62 clusters with 558 spares (1.7% of release 3.0's 33,633 cells) and 248 tie
cells (806 cells in all, 2.4%). Each cluster stands in the row nearest its grid point,
its cells abutted and fixed, and legalization moves the placed cells out of its way. The
stage fails if the grid does not give the planned count.

.. image:: figures/placement_spares.png
   :width: 600

The picture is release 3.1's placement, with the spare clusters in green, drawn larger
than they are (``make OUTLINE=spares placement-picture``).

Every spare input is tied through a tie cell of its own cluster, and every output is
left open. The gates, the tie cells and the tie nets are marked don't-touch, so that no
repair sizes, buffers or removes them. The spare flop is left free, because the tree
builder must connect it: its clock pin is on the clock port's net before the tree is
built, so that it becomes a sink of the ungated tree and is balanced with the registers.
Its ``D``, ``SCD`` and ``SCE`` are tied low and its ``RESET_B`` high, because a flop
held in reset has no clock arc and would leave the tree. The chain stitching skips the
spare flops, so the chains stay at 669, 669 and 6 x 668, and every functional register
is scanned while the spare flops are not.

Using a spare flop
~~~~~~~~~~~~~~~~~~

The spare flop loads on every clock, while the pipeline's stage registers are gated on
``beat``. A stage register built from it therefore takes the cluster's multiplexer as its
load enable: ``Q`` to ``A0``, the new data to ``A1`` and the stage's enable to ``S``, so
that it holds in every cycle without a beat like the gated registers around it. The
metal change moves ``RESET_B`` from the tie cell to a reset net that has fewer than
eight loads, because the reset tree's leaves are built to the kit's fanout limit, and
the spare list of the views gives the nearest such net to every cluster (80 um at most
in the released layout). ``SCD`` and ``SCE`` stay tied, so the flop is on no chain: the
patterns neither load nor observe it, and the faults of the logic that feeds it are
tested only where a scan flop captures them. A spare flop is not cut into a chain, since
that would take a ninth load on a ``scan_en`` leaf, two lockup latches between its
ungated clock and the gated branches around it, and new patterns. A spare gate in a path
that a scan flop captures is tested like any other gate.

The spares cost 12,487 um2 (2.0% of release 3.0's cell area) and 0.18 uW of leakage at
the typical corner. The 62 spare flops clock on every edge. Their clock pins take
21 fJ of internal energy and 4.2 fJ of charge a cycle at the typical corner, about
0.22 mW at 142.56 MHz, with their share of the tree on top. ``make OUTLINE=spares
spare-check`` checks the routed layout against this plan: the counts by cell and
cluster, every spare input on a tie cell of its cluster and every output open, the spare
flops on the ungated tree and on no chain, and the distance from every register to its
nearest cluster.

Scan capture
~~~~~~~~~~~~

A pattern loads the chains in shift mode, drops ``scan_en`` for one capture edge, and
raises it again to unload. ``capture`` times that edge on the tester's 50 MHz clock
(``constraints/dpf_capture.sdc``):

==========================  ===========================================================
Item                        In capture
==========================  ===========================================================
clock                       ``clk``, 20 ns, uncertainty 250 ps and 50 ps
``test_mode``               1: the reset synchronizer is bypassed
``rst_n``                   held at 1 by the tester (below)
``scan_en``                 timed from its port, 8.0 ns at most and 0.0 ns at least
                            after the mean clock arrival
stream ports                their functional budgets, 3.4 ns in and 4.2 ns out
``scan_in``, ``scan_out``   3.4 ns in and 4.2 ns out, as in the other modes
==========================  ===========================================================

``scan_en`` reaches the select of every scan flop and the test enable of every clock
gate. Its fall before the capture edge is a setup check at each of them, with 20 - 8.0 -
0.25 = 11.75 ns for the block's tree and the pin's setup. The tree of eight loads a
buffer needs under 2 ns of that; after the functional repair it needs up to 7.3 ns,
which still leaves 3.9 ns at the slow corner (``runs/spares.rst``). Its rise after the capture edge is a
hold check at the fast corner: the earliest arrival at a pin must come after that pin's
clock, and the tester gives nothing after the mean clock arrival. The repair stage and
the routed ECO stage time this hold in a capture view of the functional session
(``flow/capture_view.tcl``). The view sets ``test_mode`` to 1 and ``rst_n`` to 1, frees
``scan_en`` and gives it only the minimum input delay of the capture constraints. Hold
does not depend on the period, and with no maximum delay on ``scan_en`` its paths carry
no setup check at the functional period, so hold repair is free to add delay there. The
view's hold endpoints are repaired like the functional ones, and the mode itself is
judged by the sign-off run with the capture constraints.

``rst_n`` is held inactive by the tester through load, capture and unload. With
``test_mode`` at 1 it reaches every flop's reset through the synchronizer's bypass, so a
pulse during a pattern would be an asynchronous event that no pattern needs: the reset
values are loaded and observed through the chains like any other state. The reset pins'
faults are covered by a reset pattern of their own, in which ``rst_n`` falls and rises
while ``clk`` is stopped and the chains are then unloaded. No clock edge comes near
either change of ``rst_n``, so that pattern needs no recovery or removal timing, and the
tester must keep this rule: in test mode ``rst_n`` changes only while ``clk`` is
stopped. The functional mode times the reset tree from the synchronizer to every reset
pin (recovery and removal at 7.014 ns).

The chip's capture timing is the capture Liberty model at the slow and fast corners
(``dpf_capture_slow.lib``, ``dpf_capture_fast.lib``), which carries ``scan_en``'s setup
and hold arcs beside the stream ports', and the capture SDC of the views. The spare list
(``spare_cells.txt``) gives every spare's instance, cell, place and cluster, and each
cluster's nearest reset net with room for a load.

Metal-only ECO (release 3.2)
----------------------------

Release 3.2 reports a configuration beat that arrives while a frame is in progress
(Interface, "Malformed input"). It is release 3.1's routed database with a change in
the metal and via layers alone: three spare cells of one cluster are connected, and no
cell is placed, moved, removed or resized. ``OUTLINE=metal`` builds it in its own folders
from release 3.1's rebuilt database, and its sign-off configuration is ``dpf_metal``.
The chip replaces the masks of Metal1 to Metal4 and Via1 to Via3, and keeps every other
mask of release 3.1.

Change
~~~~~~

The frame unit's error register takes one more term. Every other register, port and
net keeps its function.

==================  ==============================================================
Register            Next state
==================  ==============================================================
``u_frame.error``   ``start_error | line_error | stray_error | config_error``, with
                    ``config_error = in_valid & in_user[1] & (state == FRAME)``
==================  ==============================================================

``in_valid`` and ``in_user`` are the input register's outputs, so the beat taken at the
end of cycle ``t`` is seen in cycle ``t + 1``, and ``state`` is ``FRAME`` from the cycle
after a frame start up to the beat of the frame's last pixel. A reset returns ``state`` to
``IDLE``. The error register loads in cycle ``t + 1`` and ``u_output.frame_error`` one
cycle later, so the pulse is in cycle ``t + 3`` as for the other malformed cases. The
configuration unit is unchanged, so the write still reaches the shadow copy. A beat
cannot be a configuration beat and a pixel beat at once, so ``config_error`` never meets
another term: all three need ``in_user[1]`` at 0.

The patches in ``eco/metal`` carry the change on release 2.1's patched copies:
``rtl.patch`` (``dpf_frame``), ``model.patch`` (the model's error pulse),
``cases.patch`` (the case generator, with the run ``metal_config``), ``tb.patch`` (the
bench's case folder, and ``tuser`` and ``tlast`` held while ``tvalid`` is 0) and
``design.patch`` (the design description of the copies, with the grade's period). ``make
metal-sources`` copies ``build/eco`` and applies them under ``build/metal``. The cases of
release 3.2 are in ``tests/cases/metal``.

Mapping
~~~~~~~

In release 3.1's netlist the error register's ``D`` is driven by one OAI gate
(``u_frame._398_``) that ORs the three old terms, ``state`` is two flops with the RTL's
code (``IDLE`` 0, ``FRAME`` 1, ``GAP`` 2, ``RUN`` 3), and ``in_valid & in_user[1]``
exists as the configuration unit's write enable, one AND2 (``u_config._0310_``) beside
the frame unit. The new term takes that AND's output, the two state bits and an OR into
``D``. With the inverter, the NOR and the multiplexer of a cluster:

=============  ============================  ================================================
Spare          Inputs                        Output
=============  ============================  ================================================
``inv_2``      the write enable              ``metal_config_beat_n``: not a configuration
               (``u_config._0238_``)         beat
``nor2_2``     ``metal_config_beat_n``,      ``metal_config_beat_idle_frame``: a
               ``state[1]``                  configuration beat while ``state`` is ``IDLE``
                                             or ``FRAME``
``mux2_1``     ``A0`` the old ``D`` net,     ``metal_error_next``, to the error register's
               ``A1`` ``state[0]``,          ``D``
               ``S`` the NOR's output
=============  ============================  ================================================

On a configuration beat in ``IDLE`` or ``FRAME`` the multiplexer passes ``state[0]``,
which is 1 in ``FRAME`` and 0 in ``IDLE``, and the old ``D`` is 0 then. In ``GAP`` and
``RUN`` and on any other beat it passes the old ``D``. The multiplexer thus takes the
place of an OR gate at one gate delay on the old path. The stage finds the AND by its
function, as the one AND2 whose inputs are the two registers' outputs, and the state bits
by register name.

The cluster is the one that adds the least wire: the sum of the distances along the axes
from its centre to the error register's centre and to the centre of the nearest cell on
each of the four nets that it reads. The stage computes it for all 62 clusters by query:

=========  =====================  ===============  =====================
Cluster    Centre, um             Added wire, um   To the register, um
=========  =====================  ===============  =====================
09         (718.9, 383.7)         345.7            107.5
25         (864.8, 398.8)         385.1            68.6
04         (718.9, 266.5)         885.1
=========  =====================  ===============  =====================

Cluster 09 stands 85 um west and 23 um south of the error register, 33 um from the AND
and about 60 um from the state flops. Cluster 25 is nearer the error register but
farther from the rest.

Nets broken and made
~~~~~~~~~~~~~~~~~~~~

Nine nets are routed again: the four nets read (three gain a load, and the old ``D`` net
trades the register for the multiplexer), the three new nets, and two tie nets of
cluster 09 that lose the used spares' inputs. The third tie net of the cluster and the
tie-high net keep their loads. The estimate is twice the distance along the axes from the
cluster's centre to the nearest cell of the net, or for a new net the distance between
its cells (10 um within the cluster). Beside it are the routed lengths of release 3.2
(``runs/metal_eco.rst``).

=====================================  =============  ===========  ==========
Net                                    Release 3.1    Estimate     Routed
=====================================  =============  ===========  ==========
write enable (``u_config._0238_``)     154.3 um       +65 um       182.2 um
``state[0]`` (``_0648_``)              67.2 um        +121 um      135.4 um
``state[1]`` (``_0649_``)              47.7 um        +128 um      125.8 um
old ``D`` (``u_frame._199_``)          25.7 um        +163 um      110.5 um
``metal_config_beat_n``                new            10 um        4.3 um
``metal_config_beat_idle_frame``       new            10 um        11.4 um
``metal_error_next``                   new            108 um       105.3 um
tie nets of cluster 09                 51.4, 41.5 um  fewer loads  52.7, 50.3 um
=====================================  =============  ===========  ==========

A net that only gains a load keeps its wires, and the router adds a branch to them, so
that the masks change only near the change. The old ``D`` net and the tie nets lose a
pin, so their wires go and they are routed anew. The router stays on Metal4 and below
for every changed net whose wires do not already reach higher (all nine here), so that
Metal5, TopMetal1 and their vias keep release 3.1's masks. The block carries no metal
fill, so no fill changes with the wires.

Timing
~~~~~~

Three kinds of path change. The old paths into the error register gain the multiplexer
(``A0`` to ``X``, about 0.3 ns at the slow corner) and about 270 um of wire on two nets
driven by small gates (about 0.2 ns more). In release 3.1 their worst setup slack is
+1.145 ns at 7.014 ns (``line_error``, from the column counter), so about +0.6 ns is
left. The new path starts at ``in_valid`` or ``in_user[1]``, passes the AND and then the
inverter, the NOR and the multiplexer's select, and has a few nanoseconds to spare. The
state bits reach the multiplexer's ``A1`` through one gate. That path is new and is the
shortest into the error register: release 3.1's shortest, from ``state[0]`` through two
gates, had +0.283 ns of hold at the fast corner, and the new one is estimated at about
+0.2 ns, above the 50 ps margin. In ``capture`` the same paths have 20 ns, so setup holds
with over 13 ns to spare, and hold is the functional one. Release 3.2's extracted layout
gives, one corner at a time (``make OUTLINE=metal changed-paths``):

=====================================  ==========  ==========  ==========
Worst path through                     Setup slow  Hold slow   Hold fast
=====================================  ==========  ==========  ==========
old ``D``, to the register             +0.566 ns   +1.251 ns   +0.447 ns
``metal_error_next``                   +0.566 ns   +0.991 ns   +0.338 ns
``state[0]``                           +1.736 ns   +0.679 ns   +0.217 ns
``state[1]``                           +1.831 ns   +0.690 ns   +0.224 ns
write enable                           +2.297 ns   +1.362 ns   +0.474 ns
``metal_config_beat_idle_frame``       +4.429 ns   +1.048 ns   +0.366 ns
=====================================  ==========  ==========  ==========

If the nearest cluster misses a path, the next one by added wire (25) is taken
(``PNR_METAL_CLUSTER``). A slow edge on a long new net takes the cluster's ``buf_8``. A
hold miss takes two inverting spares of the cluster in series: its NAND with both inputs
joined, and its XNOR with one input on a tie-low (an inverter). No cell is ever added for
it.

What the spares keep
~~~~~~~~~~~~~~~~~~~~

The change uses three of the 558 spares. Cluster 09 keeps its NAND, AOI, OAI, XNOR,
``buf_8`` and flop with their tie cells, and every other cluster is untouched, so 555
spares stay for the next change. The spare list of release 3.2's views marks the three
used cells. ``make OUTLINE=metal spare-check`` checks the counts of what is left and that
the used ones are connected as the table above says (``flow/outline_metal.tcl``), the old
``D`` net taken from release 3.1's layout.

ECO stage
~~~~~~~~~

The stage runs on release 3.1's rebuilt database (``build/pnr_spares/final.odb``), and
only if that rebuild's DEF is the released one byte for byte (its SHA-256 is kept in
``eco/metal.mk``):

#. ``flow/metal_eco.tcl`` finds the clusters and the nets read by query, chooses the
   cluster, checks that its three spares are unused (inputs on the cluster's tie cells,
   outputs open), takes them off the tie cells and connects the change. It fails if any
   cell was added, removed, moved or resized, lists the nets whose pins changed, takes the
   wires off those that lost a pin, and writes the edited layout.
#. ``flow/metal_route.tcl`` reads that layout as DEF into a scratch database and makes
   every other net a special net whose wires and vias become fixed shapes, so that the
   router can neither move nor reroute them. It routes the changed nets on Metal4 and
   below. A second pass would route, with every layer open, the kept nets whose wires
   reach higher, since the router takes off a kept wire above its top layer (none here).
#. ``flow/metal_splice.py`` copies each pass's routes into the edited layout's DEF, and
   fails unless every other line (components, pins, supply nets and every other net's
   wiring) equals release 3.1's. ``flow/metal_load.tcl`` encodes the changed nets'
   routes into the edited database, so that the rest keeps the released database's own
   data, checks that it writes the spliced DEF byte for byte, fails on an antenna
   violation, and times the changed paths on the extracted wires in ``func`` and in the
   capture view.

The final stage then writes the DEF, GDS, netlist and parasitics as for the other
layouts.

Targets
~~~~~~~

==================  ===========  ================================================================
Figure              Target       Derivation
==================  ===========  ================================================================
cells added         0            a metal-only change
cells removed       0            the spares stay in place, used or not
cells moved         0            every cell is fixed
cells resized       0            the stage resizes nothing
nets rerouted       9            the four nets read, three new nets, two tie nets; the router
                                 holds every other net
setup slack         +0.107 ns    release 3.1's +0.117 ns at the slow corner (the weight stage),
                                 less 0.01 ns; the changed paths keep about +0.6 ns
hold slack          +0.060 ns    release 3.1's +0.070 ns at the fast corner, less 0.01 ns; the
                                 new path from ``state[0]`` keeps about +0.2 ns
==================  ===========  ================================================================

All stand as goals in ``dpf_metal``, whose ``[frozen]`` comparison with release 3.1's
rebuilt database keeps the base layers, the clock tree, the ports, pins, pin order and
outline. ``make OUTLINE=metal mask-compare`` compares the two GDS files layer by layer
and fails on any change outside the metal and via layers. ``make OUTLINE=metal
eco-wires`` fails if a net outside the change was routed again.

Test
~~~~

The new gates stand between scan flops: the input register, the state flops and the
error register are all on the chains, and the configuration unit's AND is fed by two of
them, so a capture pattern tests the new gates like any other. The error register's
captured value changes where a loaded state has a configuration beat in ``FRAME``, so
the chip's capture patterns are made again for release 3.2. ``make OUTLINE=metal
capture-test`` loads the chains of the routed netlist with each of the states below,
gives one capture edge, unloads, and checks the error register, so that each input of
the three spares is seen at both values:

============================================  ==========
Loaded state                                  Error bit
============================================  ==========
configuration beat in ``FRAME``               1
configuration beat in ``IDLE``                0
configuration beat in ``GAP`` and in ``RUN``  0
no beat (``in_valid`` 0) in ``FRAME``         0
pixel beat in ``FRAME``, no line error        0
pixel beat in ``IDLE`` (stray pixel)          1
frame start in ``GAP``                        1
pixel beat in ``FRAME`` with a line error     1
============================================  ==========

Power reduction (release 4.0)
-----------------------------

Release 4.0 is the 120 frames/s grade with release 3.2's function, laid out again on new
base layers so that the block draws no more than 86.0 mW at the typical corner on the
workload at 142.56 MHz. In operation every port sees release 3.2's values in every cycle.
The scan chains are stitched anew, so in scan shift ``scan_out`` differs. The window
rows rotate among W1 to W4 instead of moving down one memory a row, and the logic
measures come from the sign-off power breakdown of release 3.2. ``OUTLINE=power`` builds
it in its own folders, and its sign-off configuration is ``dpf_power``.

Row rotation
~~~~~~~~~~~~

In release 3.2 every filtered row is written four times: into W1 as the flying-pixel
output, and one row later into W2, W3 and W4 in turn as the word that the memory above
returned. In release 4.0 a filtered row is written once and stays in its memory for the
four rows in which the window uses it. W1 to W4 form a ring of four memories, numbered
0 to 3. During stage-0 row ``r`` (``f_row``, counted from 0 at the frame start and on
through the flush rows), the flying-pixel unit produces filtered row ``r - 1``, and the
window needs filtered rows ``r - 2`` to ``r - 5`` as window rows 1 to 4. Filtered row
``x`` is written into ring memory ``(x + 1) mod 4``, so in row ``r`` the memory written is
``r mod 4``, and it holds row ``r - 5``, the window's oldest row. That memory reads each
word before it is overwritten, as W1 does in release 3.2: in each group of beats it
reads the next group in slots 0 to 2 with the other memories, and writes in slots 3 to 5
the group that the filtered line completed last.

=============  ===============  ================  ================  ================
``r mod 4``    Written,         Window row 1      Window row 2      Window row 3
               window row 4     (``r - 2``)       (``r - 3``)       (``r - 4``)
               (``r - 5``)
=============  ===============  ================  ================  ================
0              W1               W4                W3                W2
1              W2               W1                W4                W3
2              W3               W2                W1                W4
3              W4               W3                W2                W1
=============  ===============  ================  ================  ================

The ring pointer is ``f_row mod 4``, the two low bits of the frame unit's row count, so it
needs no register of its own. It advances with the row count on the first beat of each
row and returns to 0 at every frame start and reset. Two uses of it lag the row by a few
beats, because the filtered row trails the input row:

============  ================================  ======================================
Use           Ring memory                       Why
============  ================================  ======================================
write         ``(f_row - 1) mod 4`` in group 0  the write slots of group 0 carry the
              (``f_col < 8``), else             last group of the filtered row before
              ``f_row mod 4``
read order    ``(f_row - 1) mod 4`` for         the tap of columns 0 to 4 takes pixels
              ``f_col < 5``, else               3 to 7 of the last group read in the
              ``f_row mod 4``                   row before
============  ================================  ======================================

All four ring memories read the three words of every group at the group's address, as
before. Only the written memory is enabled in the write slots. Its write enable and its
data register's clock gate open for it alone, so the other three keep their write enable
low and their data pins still. The write data is the filtered word that W1 took in
release 3.2, sent to the four data registers. After the capture registers and the pixel
select of the tap, a 4-to-1 multiplexer of 96 bits puts ring memories ``t + 3``,
``t + 2``, ``t + 1`` and ``t`` (modulo 4, ``t`` the read-order pointer) into window rows
1 to 4, so no logic is added between ``A_DOUT`` and its register.

The rotation holds across the cases that the frame unit makes:

- Groups run across row ends. The width is a multiple of 8 and at least 32, so a row is
  at least four groups, and the last group of filtered row ``x``, written in group 0 of
  row ``x + 2``, is in its memory before that memory reads it in the last group of the
  same row.
- Frame start and abandoned frames. ``f_row`` returns to 0 at every frame start, so the
  ring restarts at memory 0 whatever phase an abandoned frame had reached. A filtered row
  ``x`` of a frame is read only in rows ``x + 2`` to ``x + 5`` of the same frame, after
  it was written in rows ``x + 1`` and ``x + 2`` of that frame. Window rows above the
  image and below it are masked by the frame unit as before, so a word left by an
  abandoned frame, by reset or by scan is never used. The restart is therefore not
  needed for the outputs: a ring that ran on from an abandoned frame's phase would give
  the same port values, and no case at the ports can tell the two apart.
- Height. The pointer follows the row count through the five flush rows and the flush
  beats of the row after them, so nothing depends on the height modulo 4.
- Reset. Every flop, ``f_row`` included, is reset, so the ring restarts at memory 0. An
  access launched in the cycle before the reset writes or reads a word that is not
  trusted afterwards.
- Scan. The pointer is part of ``f_row`` and is loaded and captured with it. Shift and
  capture may enable any memory, as in release 3.2, and the chip leaves test mode with a
  reset, after which no memory word is trusted.

The patch ``eco/power/rtl.patch`` carries the rotation in ``dpf_linebuf`` and the clock
gates of the logic measures in ``dpf_holefill`` on release 3.2's patched copies. ``eco/power/cases.patch`` adds the directed cases of the rotation to the
case generator and ``eco/power/design.patch`` points the design description at the
copies. ``make power-sources`` copies ``build/metal`` and applies them under
``build/power``. The bench is release 3.2's, copied unchanged, and the cases of release
3.2 are read from ``tests/cases/metal`` as before. The bench reads every case from that
folder, so the directed cases of release 4.0, in ``tests/cases/power``, are named to it
by a relative path (``+test=../../power/taps25/NAME``).

Memory accesses and energy
~~~~~~~~~~~~~~~~~~~~~~~~~~

By the memory's typical Liberty, an enabled cycle costs 68.9 pJ for a read, 80.0 pJ for a
write and 91.4 pJ where the model's conditions allow both, and a disabled cycle almost
nothing. The workload runs 0.867 beats a cycle at 142.56 MHz with the flush beats,
123.7 Mbeat/s.

=======  =========================  =========================  =================
Memory   Accesses in 8 beats,       Accesses in 8 beats,       Energy in 8 beats,
         release 3.2                release 4.0                before and after
=======  =========================  =========================  =================
W0       3 reads, 3 writes          as before                  447 pJ
W1-W4    12 reads, 12 writes        12 reads, 3 writes         1,787 to 1,067 pJ
H0, H1   5.3 reads and writes each  as before                  397 pJ each
C        2 reads, 2 writes          as before                  298 pJ
=======  =========================  =========================  =================

At 123.7 Mbeat/s the rotation takes 11.1 mW off W1 to W4 (27.6 to 16.5 mW) by these
energies. The sign-off figure evaluates the memory's clock-pin conditions from each pin's
fraction of time high, as if the pins were independent, and counts less per access: 5.58
mW for the clock pin of each W memory of release 3.2, where counting reads and writes
cycle by cycle gives 6.93 mW, and 5.83 mW with the other pins. A ring memory's enable is
high 3.75 of the 6 cycles that it was (0.4066 of the time). Its write enable is high
about a quarter of release 3.2's 0.458 (0.108 on W1, W3 and W4), and 0.133 on W2, because
the write enable is not qualified by the beat and the pointer rests on W2 in a write
phase through every vertical blanking after a flush of 805 rows. That level costs nothing
in the memory, which ignores ``A_WEN`` while ``A_MEN`` is low, but the independent
evaluation counts it. Its clock pin then comes to 3.74 to 3.79 mW, 7.2 mW less over the
four memories, and the quieter data and address pins give about 0.7 mW more. The sign-off
run of release 4.0 gave W1 to W4 15.41 mW against release 3.2's 23.34 mW, 7.93 mW less.

Logic measures
~~~~~~~~~~~~~~

Release 3.2's sign-off breakdown (typical corner, the workload) is 43.79 mW in the
memories, 11.13 mW in the clock network, 28.41 mW in registers and latches and 11.44 mW in
the other cells. The measures below each follow from a row of that breakdown, which the
power record of the runs gives by unit and cell class.

=================================  ============================  =========================
Cause in the breakdown             Measure                       Estimate
=================================  ============================  =========================
956 leaf buffers of the clock      leaves of the smallest        -2.9 mW at the tree stage
tree (``sg13g2_buf_4`` to          buffer (``sg13g2_buf_2``),
``buf_16``) take 7.0 of its        each driving its eight
10.9 mW                            registers
hole fill's three capture          clocked through a gate of     -0.45 mW with the
registers (175 flops) run on the   their own only in the cycle   measure below, at the
free clock, 0.98 mW                after a read of their memory  repair stage
hole fill's hold registers (111    a clock gate each, opened
flops) and ``c_fourth`` load       by the load condition, in
once a row or once in four beats   place of a hold multiplexer
through a hold multiplexer on the
beat clock, 0.55 mW
=================================  ============================  =========================

``A_DOUT`` changes only on a read, because ``A_REN`` is the complement of ``A_WEN``, so a
capture register clocked only after a read holds exactly the word that a register
loaded in every cycle would hold, from the first read after reset on. Before that first
read it holds zero, where release 3.2's held whatever the memory drove, and neither is
used, because no memory word is trusted from reset.

The power estimate that judges a measure before routing is OpenROAD's, on the stage's
database with placement parasitics and release 3.2's workload activity, pin by pin, with
the ring memories' pins scaled as above (``make OUTLINE=power power-estimate``). On release
3.1's layout at the tree stage it gave 94.96 mW against the sign-off's 94.77 mW for release
3.2, and on its routed layout with the flow's parasitics 94.13 mW. On release 4.0's
netlist, which is synthesized anew, release 3.2's activity names 65% of the pins (the
registers, memories, clock gates and ports keep their names, the gates do not), and the
rest take the activity that timing propagates to them. The estimate reports that
fraction, and it was checked against release 4.0's sign-off figure once that run had
made release 4.0's own activity (the power record of the runs).

Power budget
~~~~~~~~~~~~

The estimates of the rotation and the clock leaves are taken at the tree stage, and that
of the hole fill at the repair stage, each against the layout without it.

===================================================  ==========
Step                                                 mW
===================================================  ==========
release 3.2, sign-off                                94.77
W1 to W4 rotated, with the ring select and write     -8.06
bus (memories -7.94, other cells -0.12)
clock leaves                                         -2.89
hole-fill capture and hold registers                 -0.45
release 4.0, planned                                 83.37
goal                                                 86.00
===================================================  ==========

The rotation alone leaves about 86.7 mW, above the goal, so the logic measures are
needed. The 2.6 mW between the plan and the goal covers the estimate's error (0.2 mW at
the tree stage on release 3.1) and the routing of the new buffers.

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring select is a 4-to-1 multiplexer of 24 bits per window row between the pixel
select of the capture registers and ``column_next``. It has the whole cycle, as the pixel
select had, less one multiplexer level (about 0.3 ns at the slow corner). The write data
of W1 to W4 leaves ``filtered_line`` through the word select and reaches four data
registers, one beside each ring memory, so the bus to W4 crosses the die once, as release
3.2's W3-to-W4 word did. The data registers and the memories' pins keep release 3.2's
timing. The hole fill's capture registers are now clocked through a clock gate. The SRAM
clock is aimed 0.70 ns ahead of each capture register's own arrival, behind the gate, so
the read's budget is unchanged.

On the first routed layout of release 4.0 (the flow's timer, routed parasitics):

=============================================  ============  ============
Path                                           Setup, slow   Hold, fast
=============================================  ============  ============
capture register to ``column_next``            +2.436 ns     +0.397 ns
``filtered_line`` to a ring data register      +3.324 ns     +0.195 ns
ring data register to ``A_DIN``                +4.022 ns     +0.074 ns
hole-fill ``A_DOUT`` to capture register       +0.437 ns     +1.879 ns
=============================================  ============  ============

Cells and floorplan
~~~~~~~~~~~~~~~~~~~

The rotation adds the 96-bit ring select, the write-ring decode and two 2-bit
subtractors, and removes the three 64-bit multiplexer inputs that chose each memory's
write word. The hole fill gains six clock gates and three flops. The synthesized netlist
has 27,322 cells and 5,365 registers (release 3.2's: 27,609 and 5,346). Besides the three
flops, 16 capture bits of W4 come back: in release 3.2 W4 fed only window row 4, which
leaves those bits unread, and synthesis removed them, while each ring memory now feeds
every window row. The eight chains hold 671 flops each in five chains and 670 in three.

The floorplan, outline, pins, macro places and channels stay release 2.0's. The ring
data registers stand beside their memories as release 3.2's did, and the write bus takes
the same channels as the W1-to-W2 to W3-to-W4 words did, so the west column's buses need
no new channel. Release 3.1's spare clusters are placed by the same rule, and the scan
enable is a tree of its own from the south pin: the flow clusters its loads eight to a
buffer and builds up level by level with ``sg13g2_buf_2``, ``buf_4``, ``buf_8`` and
``buf_16`` to a root at the pin, and keeps repair off it. On the routed layout its latest
arrival in ``capture`` at the slow corner is 2.00 ns at a scan flop and 2.10 ns at a
clock gate after the port's net, against 7.02 ns through release 3.1's strings (``make
OUTLINE=power scan-enable-tree``). The tree is built from the places at scan stitching;
the clock-tree stage moves clock gates afterwards, so some gates end far from their leaf
(14 of 56 gates over 500 um, up to 1.4 mm, and 1.06 ns of slew at the worst scan enable
pin).

HD derivative (release 5.0)
---------------------------

The camera's HD product carries a 1920x1080 sensor at 50 frames/s in a frame of 2,112 by
1,125 clocks (192 clocks of horizontal and 45 lines of vertical blanking), which is
2,376,000 clocks a frame and 118.8 MHz, the clock of release 1.0. Release 5.0 is release
4.0's function (release 3.2's, with the window rows rotated among W1 to W4) with the frame
size widened to 1920 x 1080 and with 1024-word memories for W0 to W4, H0 and H1. Every
target of the mission stays, at release 1.0's period of 8.417 ns: 250 ps and 50 ps of
uncertainty, 5% derates, 3.4 ns of input and 4.2 ns of output delay, eight balanced chains
at 50 MHz, clock gating, the port-register skew, 3% static drop, Metal1 to TopMetal1, the
weight stage in one cycle, a rectangle of width to height 1.2 to 1.6 from 56% starting
utilization, inputs west, outputs east, and clock, reset and scan south. It keeps what
later releases added: release 3.1's spare clusters and capture mode, release 4.0's
clock-tree leaves and hole-fill clock gates, and a designed ``scan_en`` tree. The
sustained rate must reach 102.4 Mpixel/s on the 1280 x 800 workload and 103.68 Mpixel/s
(1920 x 1080 x 50) on the HD workload, and the die must stay within 4,700,000 um2.
``OUTLINE=hd`` builds it in its own folders, and it signs off as ``dpf_hd``.

Frame size
~~~~~~~~~~

The width is a multiple of 8 from 32 to 1920, and a write of the width register stores
``8 * min(max(data[10:3], 4), 240)``. The height field widens to bits 10:0, so the height
is 1 to 2047 and a write of 0 stores 1. The reset values stay 1280 and 800, so the block
leaves reset as the 1280 x 800 block, and the chip's firmware writes the HD size in a
vertical blanking, from which it applies at the next frame start (Interface,
"Configuration registers"). A frame that release 4.0 takes with a width of at most 1280
and a height of at most 1023 leaves the derivative exactly as it leaves release 4.0.

The counters, addresses and compares that the wider frame reaches are widened, and no
other logic changes:

=================================  ==================  ===================================
Signal                             Release 4.0         Release 5.0
=================================  ==================  ===================================
width clamp                        160 groups          240 groups
``cfg_height``, shadow and active  10 bits             11 bits
height registers
``f_row``, the row count           11 bits             12 bits: the sixth flush run counts
                                                       as row ``height + 5``, 2052 at the
                                                       largest height
row compares (frame end, window    11 bits             12 bits
rows, hole fill, output)
line-buffer address, each of five  9 bits              10 bits, ``3 * group + word`` up to
memories                                               719
H0 and H1 addresses and counts,    9 bits              10 bits, up to 639
``last_word``
``width_third``, the width less    20 bits             21 bits, 1919 x 683 overflows 20
one times 683 (a division by 3)
C address                          9 bits              9 bits, up to 479
column count and width             11 bits             11 bits
=================================  ==================  ===================================

The ring pointer is ``f_row mod 4`` (see "Power reduction (release 4.0)"), so it needs
nothing above row 1023.

Memories
~~~~~~~~

The schedules, packings and access counts are release 4.0's. The words that a row uses
grow with the width:

=======  ==========================  =====================  =====================  ===============================
Memory   Packing                     Words at 1280          Words at 1920          Macro
=======  ==========================  =====================  =====================  ===============================
W0-W4    8 pixels in 3 words         480                    720                    ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
H0, H1   3 pixels a word             427                    640                    ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
C        4 columns a word            320                    480                    ``RM_IHPSG13_1P_512x64_c2_bm_bist``
=======  ==========================  =====================  =====================  ===============================

The 1024-word macro (784.48 x 336.46 um) has the 512-word macro's pins, pin edge and
blockages, with a tenth address bit. The seven deep memories stand behind a wrapper of
their own, ``dpf_sram_1024``, beside ``dpf_sram`` for C, so that every macro keeps its
instance name (``u_linebuf.u_w0.u_macro`` and so on).

Frame budgets at 1920 x 1080
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flush rule is unchanged (Specification, "Frame budgets"): the last flush beat is in
cycle ``b + 5 * width + 192 + L`` after the last pixel's beat in cycle ``b``.

=================================  ========================  ======================
Margin                             Rule                      At 1920 x 1080
=================================  ========================  ======================
horizontal blanking                none needed               192 cycles given
vertical blanking, last pixel to   at least ``5 * width``    9,825 cycles;
next frame start                   ``+ 193 + L`` cycles      95,233 given
frame, first to last output beat                             2,279,999 cycles
=================================  ========================  ======================

The HD frame's 45 lines and 192 cycles put the next frame start 95,233 cycles after the
last pixel, 85,408 cycles more than the flush needs. The
sustained rate of an HD frame at 8.417 ns is 2,073,600 beats over 2,279,999 cycles,
108.05 Mpixel/s.

Memory read and the SRAM clock offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deeper macro is slower. Its slow view gives 7.17 to 7.58 ns from ``A_CLK`` to
``A_DOUT`` over its tables (7.27 to 7.58 ns for a rising output), against 6.42 to 6.73 ns
for the 512-word macro. At the tree's clock slew (182 ps) and a load of three capture
flops and their wire (about 15 fF) it is 7.37 ns, and 7.74 ns with the 5% late derate.
With the capture flop's setup of up to 0.34 ns, 250 ps of uncertainty and 0.08 ns for the
derate on the capture register's longer clock path, the read needs

    offset >= 7.74 + 0.34 + 0.25 + 0.08 - 8.417 = 0.00 ns

between the SRAM's clock pin and its earliest capture register at the slow corner, and
0.21 ns at the tables' worst 7.58 ns, which leaves no margin for the routes without an
offset. The layout therefore clocks every SRAM
early, as the 120 frames/s grade does (Specification, "SRAM clock offset"), aimed 0.70 ns
ahead of its earliest capture register and held to 0.50 to 1.00 ns on the routed layout,
so that the read keeps at least 0.50 ns. The offset is taken from the SRAM's inputs. Their
setup is at most 0.97 ns in the slow view, as for the 512-word macro, and the worst of
them, the hole fill's memory enable, had 2.0 ns of setup slack without an offset in the
grade's trial at 7.014 ns, to which the longer period adds 1.40 ns, so the input side
would take about 3 ns. The upper end of the band is the tree's: an SRAM tap can move up the tree only as far as the
root, and the registers' insertion delay is about 2.0 ns at the slow corner. The fast
corner's clock-to-output of 2.67 to 2.73 ns keeps the capture registers' hold with any
offset in the band.

Macro arrangement
~~~~~~~~~~~~~~~~~

The data enter at the west pins into W0 and flying-pixel removal, pass through the window
rows W1 to W4 into the filter, then through the horizontal passes of H0 and H1 and the
top-down pass of C to the output registers at the east pins. Three arrangements were
weighed against this flow at the outline's area (about 4.59 mm2 of core, below):

====================================  =================================================
Arrangement                           Outcome with 336 um macros
====================================  =================================================
release 1.0's west stack of five      five macros and channels A to C are 2,235 um tall,
window memories                       so an aspect of 1.2 needs a core of 5.99 mm2, over
                                      the die goal
memories in rows along the north and  three 784 um macros span 2,373 um of a 2,519 um
south edges, pins facing the centre   core, so the rows hold six and two more need a
                                      third place; the window memories spread over
                                      1.5 mm of width, and the input and output pins sit
                                      between macro rows
two columns of four, in facing pairs  columns of 1,346 um of macros, a macro gap and
(release 2.0's arrangement)           461 um of channels fit a core of 1,822 um at
                                      an aspect of 1.38, and the channels line up in
                                      two streets
====================================  =================================================

The derivative keeps release 2.0's two columns: W0 to W3 in the west column, facing
channels A (W0 and W1) and B (W2 and W3), and H0, H1, C and W4 in the east column,
facing channels D (H0 and H1) and E (C and W4). Data enter at the lower west, are
filtered in the central column and leave at the upper east, and the buses that cross the
central column run along the two streets as before: the filter output to H0 at the
height of channels A and D, and the ring's write data to W4 and the output at the height
of channels B and E. The 512-word C leaves channel E 145 um taller than B.

Outline
~~~~~~~

The outline is fixed from the derivative's scan-swapped netlist at the RTL freeze, commit
``92b2dbf`` (``eco/hd/rtl.patch``), with the spare clusters of release 3.1's rule, at 56%
utilization. After the freeze an RTL change needs a reason from a report, a review or a
failing test, and the floorplan keeps this outline. The height is the column
of four macros with channels A and B of release 2.0 (240 and 216.9 um before rounding)
and one macro gap, on whole rows, and the width follows from the area.

===================================================  ======================
Figure                                               Value
===================================================  ======================
standard cells, scan-swapped                         547,918 um2
spare clusters, 120 of 201.4 um2                     24,168 um2
macros, 7 x 784.48 x 336.46 and 784.48 x 191.34 um   1,997,725 um2
core area at 56%                                     4,588,948 um2
core, width x height                                 2,519.04 x 1,821.96 um
width to height                                      1.383
die, with the frozen outline's core margins          2,539.20 x 1,844.64 um
die area                                             4,683,910 um2 (goal 4,700,000)
central column                                       940.1 um
channels A, B, D and E                               241.9, 219.2, 241.9 and 364.3 um
===================================================  ======================

The first placement (``runs/hd_layout.rst``) puts 13% to 34% of the channels' rows under
cells and 24% of the central column's, with 19 of the global router's cells over
capacity before routing.

Pins and supply
~~~~~~~~~~~~~~~

The pins keep their sides and regions: ``s_axis_*`` on the west edge beside channel A,
``m_axis_*`` and ``frame_error`` on the east edge beside channel E, and ``clk``,
``rst_n``, ``test_mode`` and ``scan_*`` within 300 um of the middle of the south edge, in
the central column. The pin placer orders them within each region toward their
registers, so the LEF is new. The supply grid has the frozen outline's layers, widths and
pitches, and the TopMetal1 straps are the supply pins with feed points on the chip's
151.2 um pitch. The block keeps 0.1% of the supply per rail as its share of the 3% limit
(Integration, "Supply").

Power
~~~~~

By the 1024-word macro's typical Liberty, an enabled cycle costs 91.8 pJ for a read and
110.9 pJ for a write (68.9 and 80.0 pJ for 512 words). The HD frame runs 2,083,232 beats
(the pixels and the flush) in 2,376,000 cycles, 104.2 Mbeat/s at 118.8 MHz.

=======  ==========================  ==================
Memory   Accesses in 8 beats         Energy in 8 beats
=======  ==========================  ==================
W0       3 reads, 3 writes           608 pJ
W1-W4    12 reads, 3 writes          1,435 pJ
H0, H1   2.67 reads, 2.67 writes     541 pJ each
C        2 reads, 2 writes           298 pJ
=======  ==========================  ==================

Counted per access, the memories therefore draw about 44.6 mW on the HD workload,
against 40.3 mW for release 4.0's workload at 142.56 MHz counted the same way (2,606 pJ in
8 beats at 123.7 Mbeat/s). The sign-off figure evaluates the memories' pins as
independent and counted 35.9 mW for release 4.0, 0.89 of its per-access count, so on
that basis the HD memories come to about 39.7 mW. The other cells of release 4.0 (46.8
mW) scale with the clock to about 39 mW, so the block is planned near 79 mW at the
typical corner, as the sign-off run measures it on the HD workload's activity.

Verification
~~~~~~~~~~~~

``eco/hd`` holds the RTL patch (``rtl.patch``), the model's and the case generator's
change (``model.patch``), the bench's HD runs (``tb.patch``) and the design description
(``design.patch``), which ``make hd-sources`` applies to copies of release 4.0's under
``build/hd``. Release 4.0's bench runs unchanged on the derivative, with one exception:
the locked case ``config`` writes widths and heights that the derivative takes
differently, so it runs from a copy that the derivative's model writes into
``tests/cases/hd``. Its writes ``0x000007ff`` to the width (1280 in release 4.0, 1920
here) and ``0x00000508`` (1280, here 1288), and ``0x0100fc02``, ``0x01fffc05`` and
``0x01000400`` to the height (2, 5 and 1 in release 4.0, here 1026, 1029 and 1024), each
change the output. Every other locked case and release 4.0's ring cases write neither.

The HD cases are in ``tests/cases/hd`` with runs of their own:

================  =========================================================================
Run               Checks
================  =========================================================================
``hd_workload``   two 1920 x 1080 frames at the 2,112 x 1,125 timing; prints
                  ``FIGURE hd_mpixels_per_s``
``hd_switch``     1280 x 800, 1920 x 1080 and 1280 x 800 frames, each size written in the
                  vertical blanking before its frame
``hd_widest``     rows of 1920 whose words are all different, through every address of
                  the 1024-word memories up to 719 and 639
``hd_clamp``      width writes at and above 1920 and below 32
``hd_heights``    heights 1080 and 2047 with their flush rows
``hd_blanking``   the least vertical blanking at 1920, and a frame start one cycle earlier
``hd_abandon``    frame starts that abandon an HD frame mid-row and in its flush
``hd_reset``      a reset in the middle of an HD row
================  =========================================================================

Release 4.0's access check (``make bench-hd-access``) watches the memory accesses on the
HD workload and the ring cases.

HD 60 frames/s grade (release 6.0)
----------------------------------

The HD camera's 60 frames/s mode sends the same 1920x1080 image in the same frame of
2,112 by 1,125 clocks, so the block runs at 142.56 MHz (7.014 ns), the clock of the
120 frames/s grade. Release 6.0 is that speed grade of release 5.0: release 5.0's
function and copies (``eco/hd``), synthesized and laid out again for 7.014 ns in release
5.0's die with its pins, so that the chip takes either HD grade in the same place with
the same LEF. Every target of release 5.0 stays, and so do release 3.1's spare clusters
and capture mode, release 4.0's clock-tree leaves and hole-fill clock gates, and the
``scan_en`` tree built after the clock tree with no sink over 500 um. The sustained rate
must reach 122.88 Mpixel/s on the 1280 x 800 workload and 124.416 Mpixel/s (1920 x 1080
x 60) on the HD workload, both at 7.014 ns, and the die stays within 4,700,000 um2.
``OUTLINE=hd60`` builds it in its own folders, and it signs off as ``dpf_hd60``.

The RTL, the bench and the cases are release 5.0's. Only the design description's
period and functional constraints change (``eco/hd60/design.patch``, the 120 frames/s
grade's ``constraints/dpf_120fps_func.sdc``), so both sustained rates follow from release
5.0's cycle counts: 105.68 Mpixel/s becomes 126.8 and 108.05 becomes 129.7 Mpixel/s.

Memory read at 7.014 ns
~~~~~~~~~~~~~~~~~~~~~~~

The 1024-word macro's read is longer than the new period. Release 5.0's routed layout,
timed at 7.014 ns with its own extracted wires (``make sram-paths``), shows every read
of a 1024-word memory failing by up to 0.565 ns, while the macros' inputs keep at least
1.5 ns:

==========  ============  ============  ============  ============  ============
Memory      Offset, slow  Read setup,   Input setup,  Read hold,    Input hold,
                          slow          slow          fast          fast
==========  ============  ============  ============  ============  ============
W0          0.81 ns       -0.546 ns     +3.927 ns     +2.185 ns     +0.085 ns
W1          0.82 ns       -0.531 ns     +3.817 ns     +2.176 ns     +0.084 ns
W2          0.91 ns       -0.450 ns     +4.821 ns     +2.126 ns     +0.077 ns
W3          0.78 ns       -0.555 ns     +4.643 ns     +2.189 ns     +0.059 ns
W4          0.79 ns       -0.562 ns     +4.182 ns     +2.212 ns     +0.123 ns
H0          0.75 ns       -0.565 ns     +2.061 ns     +2.225 ns     +0.051 ns
H1          0.86 ns       -0.461 ns     +1.526 ns     +2.173 ns     +0.050 ns
C (512)     0.78 ns       +0.323 ns     +1.590 ns     +1.915 ns     +0.062 ns
==========  ============  ============  ============  ============  ============

The offset is the clock-tree check's: the earliest capture register's clock arrival less
the SRAM's, both late at the slow corner. With a capture arrival ``C`` and the derates of
5%, the capture register's early arrival is 0.905 ``C``, so the read's slack is

    slack = 7.014 - 0.25 - setup - access + offset - 0.095 C + CRPR

At H0's routed read (7.678 ns with the late derate, 0.323 ns of setup) and a capture
arrival near 2.9 ns, as the tree below gives, the read needs an offset of 1.49 ns, and
1.77 ns at the tables' worst 7.58 ns (7.96 ns derated). Taken memory by memory from the
table, with 0.174 ns more of derate than in release 5.0 (the SRAMs' tap moves from about
1 ns down the tree to the root, so most of the common path's credit is lost), W2 needs
the most, 1.534 ns. The inputs' side bounds the offset from above. An input's setup slack
falls by as much as the offset rises, and C's 1.590 ns at 0.78 ns and H1's 1.526 ns at
0.86 ns run out near 2.37 and 2.39 ns. Input hold at the fast corner only grows with the
offset, and the read's hold at the fast corner (about 2.2 ns) takes the fast corner's
offset, about 0.45 of the slow one's, so it keeps at least 1.28 ns.

Ways to give the read its time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ============================================================
Way                                Outcome
=================================  ============================================================
SRAM clock lead on a deeper        chosen: the tree below the SRAMs' tap gains about 1.0 ns, for
register tree                      nine buffers at the root and the SRAMs' own clock feed
                                   (about 1 mW at 142.56 MHz) and 0.174 ns more of derate
one capture register at the        no gain alone: the read of 7.74 ns, 0.33 ns of setup and
macro's pins                       0.25 ns of uncertainty exceed 7.014 ns by 1.3 ns, so the lead
                                   stays needed, and every memory's data comes a cycle later
read over two cycles               W0 reads in consecutive cycles, and W1 to W4 read in three
                                   consecutive beats of every eight in the ring, so a read is
                                   followed by a read. H0 and H1 read once in three beats and
                                   could take it, but W0 to W4 would still need the lead
two 512-word macros a memory       seven more macros do not fit release 5.0's outline, and the
                                   512-word read (7.06 ns derated) still needs 0.72 to 0.89 ns of
                                   lead
=================================  ============================================================

The register tree starts behind a chain of nine ``sg13g2_buf_8`` beside its root buffer.
Each SRAM is clocked from a chain net through a driver of its own (``sg13g2_buf_16``)
beside the chain, a repeater of the same cell halfway to the macro and the 120 frames/s
grade's ``sg13g2_buf_8`` beside the macro, so that no long wire loads the register tree or
slows the clock pin's edge. The driver takes the chain net nearest the register tree at
which the macro's clock arrives at least 1.80 ns ahead of its earliest capture register,
by the tree stage's estimate. Every other sink, spare flops and clock gates included, hangs
behind the chain, and the tree stage fails if the clock port drives anything but the
root buffer once the tree is built. The routed offsets must lie within 1.65 to 2.20 ns
at the slow corner. The lower end keeps 0.1 ns of read slack at W2's need of 1.534 ns.
The aim covers the tables' worst read only by about 0.03 ns and the lower end does not,
so the sign-off setup of every read at the routed loads is the measure, with at least
0.1 ns kept. The upper end keeps 0.17 ns of C's input setup on release 5.0's wires, and
the sign-off setup of every SRAM input judges it on the grade's own wires (``make
OUTLINE=hd60 sram-paths`` prints both sides memory by memory).

The chain delays every register by about 1.0 ns at the slow corner and 0.45 ns at the
fast one against release 5.0, and every port arc measured at the ``clk`` pin moves with
it. The LEF stays release 5.0's, but the chip balances its clock to the grade's own
Liberty models (Integration, "Release 6.0").

Other paths at 7.014 ns
~~~~~~~~~~~~~~~~~~~~~~~

Release 5.0's cells were sized for 8.417 ns, and its routed layout at 7.014 ns also fails
the weight stage (-0.461 ns), the line buffer's filtered line (-0.405 ns), the filter's
centre product (-0.209 ns) and the frame unit's stray flag (-0.125 ns). The grade's netlist
is synthesized for 7.014 ns (27,396 cells), as release 4.0's was for the same classes with
10-bit counters and addresses in place of the derivative's wider ones. Placed with an ideal
clock, its worst weight stage was -0.07 ns and its line-buffer word +0.09 ns before repair,
and the reset's recovery to the far line-buffer registers +0.22 ns. The hole fill's
recurrences, the 12-bit row count and the 21-bit ``width_third`` are not among the paths
under 0.6 ns. The clock tree's chain adds the same delay to the launch and the capture of
these paths, and the common path's pessimism is removed.

Outline, pins and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die, core, channels, macro places and supply grid are release 5.0's, and the pins are
taken shape for shape from release 5.0's floorplan, which the ``[frozen]`` comparison
holds (ports, pins, pin order and outline). The spare clusters follow release 3.1's rule
of 150 um to the nearest cluster centre with 5 um of it kept for the clusters'
legalization. At the full distance the central region's grid reached 149.9 um, and one
register of the grade's placement lay 150.4 um from its nearest cluster as placed. The
allowance gives 128 clusters instead of 120 (about 1,600 um2 more, within the outline's
utilization).

Power
~~~~~

The clock scales every switching figure of release 5.0's sign-off run (78.41 mW at the
typical corner on the HD workload) by 1.2. Its memories (38.59 mW) come to 46.3 mW and the
other cells (39.82 mW) to 47.8 mW. The chain, the SRAMs' drivers and repeaters and their
11 to 14 mm of branch wire add about 1 mW, so the grade is planned near 95 mW. The chip's
budget takes that figure for the HD 60 frames/s mode. In the 1280 x 800 mode at 142.56 MHz
the grade draws about 93.6 mW (its memories 45.8 mW on the sign-off basis), above release
4.0's 86.0 mW, so release 4.0 stays the block for a chip that runs only that mode. Release
5.0's drop of 0.059% on ``VDD`` and 0.049% on ``VSS`` scaled by 1.2 gives 0.071% and 0.059%,
within the block's share of 0.1% per rail.

The scaling held for the block as a whole but not at the central column's edges, where
the Metal1 rails end at the macro columns up to 62 um past the last TopMetal1 strap of
their net. With the filter's divider registers placed on such a stub, the first sign-off
run measured 0.104% on ``VDD``. The supply grid therefore adds one thing to release 5.0's:
a Metal4 pair (``VDD`` and ``VSS``, 2 um wide and 2 um apart) 14 um inside each edge of
the central column, over its full height, tied to every rail it crosses and to the
Metal5 straps, which reach the TopMetal1 straps. The pair clears the TopMetal1 straps,
which stay release 5.0's supply pins, and the grade's drop is 0.061% on ``VDD`` and
0.064% on ``VSS``.

Verification
~~~~~~~~~~~~

No line of RTL changes, so no multicycle path is introduced, and the mutant runs of
release 5.0 stand. Release 4.0's bench and release 5.0's HD bench run unchanged at 7.014 ns
through the grade's description (``make hd60-sources``), on the RTL, on the routed netlist
at gate level in the sign-off run, and in the four-state runs of the own checks. Release
5.0's faults apply to the same copies and are planted again by the grade's sign-off run.
