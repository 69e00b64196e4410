Interface
=========

``dpf`` takes one depth pixel per beat on an AXI4-Stream from the stereo matcher and
delivers the filtered pixel on a second AXI4-Stream to the output formatter. Neither
stream stalls. This document states everything that can be seen at the ports, and is
the reference for the testbench and the reference model.

Ports
-----

=================  ====  ====  ======================================================
Port               Dir   Bits  Function
=================  ====  ====  ======================================================
``clk``            in    1     clock, 118.8 MHz in operation (142.56 MHz in releases
                               3.0 to 4.0 and 6.0), 50 MHz in scan shift and capture
``rst_n``          in    1     reset, asserted low asynchronously
``test_mode``      in    1     1 in every test mode, 0 in operation
``scan_en``        in    1     scan shift enable, 0 in operation and for the
                               capture edge
``scan_in``        in    8     scan chain inputs
``scan_out``       out   8     scan chain outputs
``s_axis_tvalid``  in    1     input beat present
``s_axis_tready``  out   1     0 while the block is in reset, else 1
``s_axis_tdata``   in    32    pixel or configuration word
``s_axis_tuser``   in    2     bit 0 frame start, bit 1 configuration beat
``s_axis_tlast``   in    1     last pixel of a line
``m_axis_tvalid``  out   1     output beat present
``m_axis_tdata``   out   16    disparity [11:0], confidence [15:12]
``m_axis_tuser``   out   1     first pixel of a frame
``m_axis_tlast``   out   1     last pixel of a line
``frame_error``    out   1     1 for one cycle for each malformed beat (see
                               `Malformed input`_)
=================  ====  ====  ======================================================

A beat is transferred on a rising edge of ``clk`` where ``s_axis_tvalid`` and
``s_axis_tready`` are both 1. A beat offered while ``s_axis_tready`` is 0 is ignored;
it is neither taken nor held. There is no ``m_axis_tready``: the formatter takes every
output beat.

Input beats
-----------

``s_axis_tuser[1]`` selects the kind of beat.

==============  ======  ============================================================
tuser[1:0]      Kind    Meaning
==============  ======  ============================================================
``00``          pixel   next pixel of the frame
``01``          pixel   first pixel (row 0, column 0) of a new frame
``10``, ``11``  config  register write; bit 0 and ``tlast`` are not used
==============  ======  ============================================================

A pixel beat carries:

==========  =====  ===========================================================
Field       Bits   Meaning
==========  =====  ===========================================================
disparity   11:0   unsigned, four fraction bits; 0 marks an invalid pixel
confidence  15:12  unsigned
guide       23:16  infrared intensity of the guide image
(unused)    31:24  ignored
==========  =====  ===========================================================

A configuration beat carries the register address in ``tdata[31:24]`` and the write
data in ``tdata[23:0]``. Every configuration beat is a complete write, so a
configuration packet is any run of such beats.

A pixel is valid when its disparity is not zero. ``s_axis_tlast`` is 1 on the last
pixel of each line.

Output beats
------------

An output beat carries one pixel of the filtered image in ``m_axis_tdata``, disparity
in bits 11:0 and confidence in bits 15:12. ``m_axis_tuser`` is 1 on the pixel at row 0,
column 0, and ``m_axis_tlast`` on the last pixel (column ``width`` - 1) of each row.
Pixels leave in raster order, and every pixel of a frame leaves exactly once unless the
frame is abandoned (see `Malformed input`_). ``m_axis_tvalid`` is high for exactly one
cycle per output pixel, so a gap in the input appears as a gap in the output.

``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` hold their last value while
``m_axis_tvalid`` is 0.

From release 2.1, an output pixel whose disparity is 0 leaves with confidence 0, in
every bypass setting: the confidence field is that of hole fill's output ``O`` (see
`Hole fill`_) where its disparity is not 0, and 0 where it is. Releases 1.0 and 2.0
send ``O`` unchanged. Flying-pixel removal and the filter pass an invalid input pixel
with its confidence, so in those releases, with hole fill bypassed, an input pixel of
disparity 0 and confidence 5 leaves as it came. With hole fill on, the releases agree,
since ``O`` then has disparity 0 only where no candidate is offered, with confidence 0.
The held value and the reset value (0) follow the same rule.

Configuration registers
-----------------------

Every register has a shadow copy, written by configuration beats, and an active copy,
which the filter uses. The active copy is loaded from the shadow copy on every accepted
frame-start beat (see `Frame timing`_), and is used for that whole frame and its flush.
A write to an address not listed is ignored.

=========  ===============  =====  ==========  ====================================
Address    Field            Bits   Reset       Meaning
=========  ===============  =====  ==========  ====================================
``0x00``   width            10:0   1280        pixels per line, see below
``0x01``   height           9:0    800         lines per frame, see below
``0x02``   fpr_threshold    11:0   32          disparity step of a flying pixel
``0x02``   fpr_count        19:16  3           neighbors allowed to differ
``0x03``   guide_shift      2:0    2           guide difference shift
``0x03``   center_weight    13:8   32          weight of the centre pixel
``0x04``   edge_threshold   7:0    24          guide step of an edge
``0x04``   fill_step        11:8   2           confidence lost per fill step
``0x05``   bypass_fpr       0      0           1 passes flying-pixel removal
``0x05``   bypass_filter    1      0           1 passes the bilateral filter
``0x05``   bypass_fill      2      0           1 passes hole fill
``0x10``   weight 0 to 3    23:0   see below   range-weight table, entries 4k to
to                                             4k+3 at address 0x10 + k, entry
``0x1F``                                       4k+i in bits 6i+5 to 6i
=========  ===============  =====  ==========  ====================================

Data bits that the table does not list are ignored. A write to an address sets every
field at that address.

The width is a multiple of 8 from 32 to 1280. A write stores ``8 * min(max(data[10:3],
4), 160)``, so bits 2:0 are ignored and values out of range are clamped. The height is
1 to 1023, and a write of 0 stores 1.

Release 5.0, the HD derivative, and release 6.0, its 60 frames/s grade, take wider
frames with the same reset values (1280 and 800):

=========  ===============  =====  ==========  =========================================
Address    Field            Bits   Reset       Release 5.0
=========  ===============  =====  ==========  =========================================
``0x00``   width            10:0   1280        32 to 1920, a write stores
                                               ``8 * min(max(data[10:3], 4), 240)``
``0x01``   height           10:0   800         1 to 2047, a write of 0 stores 1
=========  ===============  =====  ==========  =========================================

A write that release 4.0 clamps to 1280, or whose height has bit 10 set, therefore sets
another size in release 5.0 (``0x000007ff`` to the width gives 1920, ``0x00000400`` to
the height gives 1024). The firmware writes the HD size in a vertical blanking, and it
applies from the next frame start.

The reset value of table entry ``16 * ring + bin`` is ``max(0, 63 - 8 * ring - 4 *
bin)``.

Requests that meet
~~~~~~~~~~~~~~~~~~

* Two writes to one register: the later one in stream order holds.
* A configuration beat and a frame start: beats take effect in stream order, so a write
  ahead of the frame-start beat, even in the cycle before it, applies to that frame, and
  a write after it applies to the next.
* A configuration beat during a frame or its flush changes only the shadow copy, and
  applies from the next accepted frame start. From release 3.2, one taken while a frame
  is in progress is also reported as malformed input (see `Malformed input`_).

Filtering
---------

The image is ``width`` by ``height`` pixels. ``R(y, x)`` is the input pixel at row
``y`` and column ``x``, with disparity ``d``, confidence ``c`` and guide ``g``. A
position outside the image holds no pixel. The three units run in order, and each has
its bypass bit, which passes its input pixel unchanged. The guide travels unchanged
with every pixel.

Flying-pixel removal
~~~~~~~~~~~~~~~~~~~~

Its output ``P(y, x)`` equals ``R(y, x)`` except where the centre is valid and more than
``fpr_count`` of its neighbors count as different. Then ``P(y, x)`` has disparity 0 and
confidence 0. The neighbors are the eight positions around the centre that lie inside
the image. A neighbor counts as different when it is valid and its disparity differs
from the centre's by more than ``fpr_threshold``. The neighbors in row ``y - 1`` are
taken from ``P``, the others from ``R``.

Joint bilateral filter
~~~~~~~~~~~~~~~~~~~~~~

The filter's taps are the neighbors of the kernel shape around the centre ``P(y, x)``:
the diamond ``|dx| + |dy| <= 2`` for ``KERNEL_TAPS`` = 13, the 5x5 square without its
corners for 21, and the full 5x5 square for 25. Every release is built with
``KERNEL_TAPS`` = 25. A tap's ring follows from its squared distance ``dx^2 + dy^2``:

=================  ====
Squared distance   Ring
=================  ====
1                  0
2                  1
4                  2
5, 8               3
=================  ====

A tap that is inside the image and valid has the weight

``w = table[16 * ring + bin] >> (3 - c[3:2])``, with
``bin = min(|g - g_centre| >> guide_shift, 15)``,

and any other tap has weight 0. The centre has the weight
``center_weight >> (3 - c_centre[3:2])``. With ``S`` the sum of weight times disparity
and ``W`` the sum of the weights, over the taps and the centre, the output disparity is
``floor((S + floor(W / 2)) / W)``, which rounds half up. The output keeps the centre's
confidence. An invalid centre, and a valid centre with ``W`` = 0, pass unchanged.

``F(y, x)`` is the filter's output. With it go two edge flags, computed from the guide:
``eh(y, x)`` is 1 when ``x > 0`` and ``|g(y, x) - g(y, x - 1)| > edge_threshold``, and
``ev(y, x)`` is 1 when ``y > 0`` and ``|g(y, x) - g(y - 1, x)| > edge_threshold``.

Hole fill
~~~~~~~~~

Hole fill offers each invalid pixel of ``F`` up to three candidates, each a disparity
and a confidence carried from the nearest valid pixel to its left, to its right and
above it. A candidate takes one step per pixel:

``step(s, e)`` is no candidate if ``s`` is none or the edge flag ``e`` is 1; otherwise
it is ``s`` with its confidence lowered by ``fill_step``, or no candidate if that leaves
a confidence of 0 or less.

Along row ``y``, with ``carry(x)`` equal to ``F(y, x)`` where that is valid and to the
candidate offered to ``x`` otherwise:

* from the left: ``L(0)`` is none, ``L(x) = step(carryL(x - 1), eh(y, x))``
* from the right: ``Q(width - 1)`` is none, ``Q(x) = step(carryQ(x + 1), eh(y, x + 1))``
* from above: ``T(0, x)`` is none, ``T(y, x) = step(carryT(y - 1, x), ev(y, x))``, where
  ``carryT`` is taken from the output ``O`` of row ``y - 1``.

The output ``O(y, x)`` is ``F(y, x)`` where that is valid. Otherwise it is the candidate
among ``L``, ``Q`` and ``T`` with the smallest disparity, and of those with the higher
confidence, or disparity 0 and confidence 0 where none is offered. With hole fill
bypassed, ``O = F``. Release 2.1 changes the confidence that leaves with a disparity
of 0 (see `Output beats`_).

Frame timing
------------

The block counts beats. A beat is an input pixel beat that belongs to a frame, or a
flush beat that the block makes itself, and every beat advances the whole pipeline by
one pixel. The beat of an input pixel taken on the rising edge that ends cycle ``t`` is
in cycle ``t + 1``. Output pixel ``(y, x)`` leaves in the cycle after the beat that
comes ``L`` beats after the beat of input pixel ``(y + 5, x)``, where ``L = 32``. The
rows ``height`` to ``height + 4`` are made of flush beats.

A frame starts with a pixel beat that has ``tuser[0]`` set. Its pixels then fill the
rows, ``width`` pixels a row, from row 0 to row ``height - 1``. The row and column of a
pixel are set by this count alone, and ``tlast`` is only checked.

After the frame's last pixel the block runs a flush: six runs of flush beats, one beat
per cycle, each run starting 33 cycles after the last beat before it (32 idle cycles
between them). The first five runs are ``width`` beats long and stand for rows
``height`` to ``height + 4``. The sixth is ``L`` beats long. With the last pixel's beat
in cycle ``b``, run ``i`` (0 to 5) starts in cycle ``b + 33 + i * (width + 32)``, and
the flush's last beat is in cycle ``b + 5 * width + 192 + L``. The block is idle from
the next cycle on. Reset leaves the block idle.

A frame start whose beat falls in or before the cycle of the flush's last beat
abandons the flush (see `Malformed input`_). A well-formed stream therefore takes the
next frame start at least ``5 * width + 193 + L`` cycles after the last pixel of a
frame. At the mission's 1280 by 800 frame, with 1440 clocks a line and 825 lines a
frame, the vertical blanking is 36,160 cycles and the flush takes 6,624. Lines may
follow each other with no gap, and the input may pause between any two beats.

Malformed input
---------------

If a beat that is malformed in one of the ways below is taken on the rising edge that
ends cycle ``t``, ``frame_error`` is 1 in cycle ``t + 3`` only. Two causes in one beat
give one pulse. Malformed beats taken in consecutive cycles give ``frame_error`` at 1 for
as many consecutive cycles, so events are counted as cycles at 1, not as rising edges.

================================  ===============================================
Case                              Outcome
================================  ===============================================
``tlast`` 0 on the pixel of       pulse; the row ends by count, and the next pixel
column ``width - 1``              starts the next row
``tlast`` 1 on a pixel of a       pulse; the pixel is taken, and the row goes on
column below ``width - 1``
frame start while a frame or      pulse; the old frame is abandoned, see below;
its flush is in progress          the beat starts a new frame
pixel beat without frame start    pulse on the first such beat after the frame's
while the block is idle or        last pixel, or after reset; the beat and every
flushing                          later one up to the next frame start are dropped,
                                  and their ``tlast`` is not checked
configuration beat while a frame  releases 3.2 to 6.0 only: pulse; the write goes
is in progress                    to the shadow copy as usual
================================  ===============================================

A configuration beat is taken while a frame is in progress when, in stream order, it
comes after the frame's start beat and before the first of the frame's last pixel (row
``height - 1``, column ``width - 1``, by count), the next frame start and a reset. One taken during the flush, while the block is
idle, or among the pixels dropped after a frame's last pixel raises nothing. Releases
1.0 to 3.1 take every configuration beat without a pulse.

When a frame is abandoned, every output pixel whose beat came before the new frame
start leaves as usual, and no other pixel of the old frame leaves. The new frame is
filtered as if the block had been idle. Because rows are set by count, a line of the
wrong length shifts the rest of its frame, and the pixels then left over after the
last row are dropped as above. No malformed input changes the output of the next
frame that is well formed.

Reset
-----

``rst_n`` at 0 resets the block at once, with or without a running clock. It must be
held at 0 for at least one clock period. The block leaves reset in step with ``clk``:
``s_axis_tready`` is 0 while ``rst_n`` is 0 and rises after the third rising edge of
``clk`` after ``rst_n`` rises. With ``test_mode`` at 1 it rises after the first. During
reset and after it, ``m_axis_tvalid`` and ``frame_error`` are 0 until output is due, and
``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` are 0 from the assertion of
``rst_n`` until the first output beat after it. A ``frame_error`` pulse that is still
due when ``rst_n`` falls is dropped. Reset returns every register to its reset value and abandons any frame without output.
The SRAM contents are not reset, and no output depends on them before they are
written in the frame.

Scan test
---------

A scan pattern runs with ``test_mode`` at 1 and ``rst_n`` at 1 throughout, on the
tester's clock of 50 MHz. The chains are loaded with ``scan_en`` at 1, ``scan_en`` falls
for exactly one rising edge of ``clk`` (the capture), and rises again before the chains
are unloaded. The stream ports keep their functional timing in capture. With
``test_mode`` at 1 the reset synchronizer is bypassed, so ``rst_n`` resets every
register directly, and it may change only while ``clk`` is stopped. A reset pattern
pulses ``rst_n`` with the clock stopped and then unloads the chains.

In release 3.1 ``scan_en`` is timed for the capture edge. At the block's pin, against
the rising edge of ``clk`` at its pin, its capture Liberty models give:

=========================  ================  ================
``scan_en``                slow, 1.08 V      fast, 1.32 V
=========================  ================  ================
setup (rise, fall)         5.96, 5.25 ns     2.22, 1.88 ns
hold (rise, fall)          -0.45, -0.21 ns   -0.07, +0.01 ns
=========================  ================  ================

Figures are at the smallest input slew of the models. The chip's test tree may take up
to 8.0 ns of the 20 ns period ahead of the block, which leaves the setup met, and a
falling ``scan_en`` must stay for 0.01 ns after the clock edge at the fast corner.

Throughput
----------

One pixel a clock in and out. At the mission's frame timing the output rows 0 to 794
leave at the input's line rate and rows 795 to 799 at the flush's, so a frame's
1,024,000 output beats span 1,151,231 cycles, 9.69 ms at 118.8 MHz, which is 105.7
Mpixel/s.

Release 3.0, the 120 frames/s grade, runs the same frame of 1,440 by 825 clocks at
142.56 MHz (a period of 7.014 ns). Its beat timing in cycles is unchanged, so the
1,024,000 output beats span 8.075 ms, which is 126.8 Mpixel/s, and the frame period
carries 122.88 Mpixel/s on average, the rate that the camera's 120 frames/s mode
sends. The testbench's workload run measures the first of these figures (output beats
of a frame over the time from its first to its last), which must reach 122.88 Mpixel/s.

Release 5.0 runs a 1920 x 1080 image at 50 frames/s in a frame of 2,112 by 1,125 clocks
at 118.8 MHz. The output rows 0 to 1074 leave at the input's line rate and rows 1075 to
1079 at the flush's, so a frame's 2,073,600 output beats span 2,279,999 cycles, 19.19 ms,
which is 108.0 Mpixel/s against the 103.68 Mpixel/s that the frame period carries. The
next frame start must come at least 9,825 cycles after the last pixel at 1920 (``5 *
width + 193 + L``), and the HD frame puts it 95,233 cycles after. A 1280 x 800 frame keeps
its figures above.

Release 6.0 runs the same frame at 142.56 MHz, for 60 frames/s. Its cycle counts are
release 5.0's, so a 1920 x 1080 frame's output beats span 15.99 ms, which is 129.7
Mpixel/s against the 124.416 Mpixel/s that the frame period carries, and a 1280 x 800
frame's span 126.8 Mpixel/s against 122.88.
