Scan chains
===========

The chains are stitched by location on the first global placement, before the clock
tree (``flow/stitch.tcl``). All 5,346 flops of commit ``3a12536`` are on eight chains of
669, 669 and six of 668 flops, each from ``scan_in[i]`` to ``scan_out[i]``. The tie cell
that held each ``scan_out`` low in the RTL is removed, and the port's buffer is driven
from the chain end. ``flow/check_floorplan.py --chains`` traces every chain from its
input port through buffers, inverters, delay cells and lockup latches, and fails
unless there are eight chains, they hold every flop, they are equal within one flop,
each ends on the output port of its own index and no flop takes inverted chain data
(``make check-chains`` on the stitched placement, ``make check-final`` on the routed
layout). Its first version followed buffers only, and lost six chains on the routed
layout at inverter pairs that timing repair had put on them.

Order
-----

Each flop belongs to a clock branch: the clock gate whose output reaches its clock
pin, or the clock port itself. There are 51 branches, 50 gates and the ungated one.
The branches are visited whole, nearest centroid first from the scan ports on the
south edge, and the flops of each branch in nearest-neighbour order. The sequence is
then cut into eight chains of equal length, so a chain changes branch only where a
branch ends or the cut falls.

The two stages of the reset synchronizer are kept next to each other, first stage
ahead of the second, and never at either end of a chain. Both are on chain 2, as its
flops 470 and 471 of 668. The scan path into the first stage is then
an ordinary shift path, and the first stage drives only the second, as it does in
operation.

Lockup latches
--------------

A lockup latch (``sg13g2_dllrq_1``, reset tied high) is placed wherever a chain passes
from one clock branch to another, 50 in all. It is clocked by the launching branch and
is open while that clock is low, so the next branch captures the bit that its own
edge launched even if it is clocked up to half a period late.

The rule is set before the tree exists, and so cannot depend on the skew that the
tree will have. The tree builder balances gated branches against the rest only
coarsely. A hop between two flops of one branch shares leaf nets or neighbouring leaves
and needs at most an ordinary hold buffer, while a hop between branches has the full
skew between two gates, which no later stage bounds. The 50 latches and their tie
cells add 100 cells (0.3%).

On the finished tree the latches turned out not to be needed. At the 50 crossings the
capturing flop is clocked between 36 ps before and 59 ps after the launching one at
the fast corner. The shift mode meets hold with 0.054 ns at the fast corner, the same
figure as the functional mode, set by an SRAM address pin and not by a chain. The
latches stay so that a rebuilt or edited tree cannot break shift.

Scan enable
-----------

Synthesis and placement had buffered ``scan_en`` into 957 buffers and inverter pairs,
up to 29 deep, because it is held constant in both modes and so has no timing. The
stage removes them, checks that every load takes ``scan_en`` itself rather than its
complement, and builds a tree by location: clusters of at most eight loads, one buffer
each, in five levels (774 buffers), with the root beside the port.

Views
-----

``build/pnr/views/scan_chains.txt`` lists each chain with its ports and its flops and
latches in shift order. ``build/pnr/views/scan_chains.def`` gives the same as a DEF
``SCANCHAINS`` section, with each flop entered at ``SCD`` and left at ``Q``.

Not checked here
----------------

The chains were not shifted in simulation by this run.
