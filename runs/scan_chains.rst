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

Chain ends
----------

In the functional mode each ``scan_out`` pin follows the last flop of its chain. With
the cut placed only by length, chains 2, 6 and 7 ended on line-buffer flops that hold
SRAM read data (``u_linebuf.port[4].launch_word[55]``, ``u_linebuf.column_centre[29]``
and ``u_linebuf.port[0].word_capture[0].captured[28]``). These stay unknown after reset
until the memories have been written, so the four-state check on the routed netlist
(``make xcheck-netlist``) failed::

    checked 1462 cycles after reset, 117 with an unknown output
    scan_out bits unknown at some time: 11000100
    XCHECK FAIL

The stage now takes one configuration register out of the order for each chain and
places it last: the shadow or active settings and weight table words of ``u_config``,
which reset to constants and load only from the input stream. Each chain takes the
nearest one to its own ``scan_out`` pin that is still free, so all eight end on weight
table bits of words 0 and 1 within 72 um of the south edge. The rest of the order is cut
into chains one flop shorter, so the lengths are unchanged, and the reset
synchronizer moved to flops 464 and 465 of chain 2. ``flow/check_floorplan.py
--chains`` now also fails unless each chain ends on such a register.

=====  =================================================
Chain  End flop
=====  =================================================
0      ``u_config.table_word[1].active_word[18]``
1      ``u_config.table_word[0].shadow_word[18]``
2      ``u_config.table_word[1].active_word[19]``
3      ``u_config.table_word[0].shadow_word[14]``
4      ``u_config.table_word[0].active_word[14]``
5      ``u_config.table_word[1].shadow_word[19]``
6      ``u_config.table_word[1].shadow_word[18]``
7      ``u_config.table_word[1].active_word[14]``
=====  =================================================

Every end flop is on another clock branch than the flop before it, so the change adds
eight lockup latches (58 in all). The hop into the end flop is now the long wire of
the chain, between 322 and 1,385 um, where the wire to ``scan_out`` used to be. It
is a shift path at 50 MHz. The routed layout has 234 more cells than before (34,320
without fill).

=====================================  ====================  ====================
Figure (flow timing, routed)           Before                After
=====================================  ====================  ====================
chain lengths                          669, 669, 6 x 668     669, 669, 6 x 668
lockup latches                         50                    58
func setup, slow / typical / fast      0.970 / 2.763 /       1.051 / 2.777 /
                                       3.236 ns              3.259 ns
func hold, slow / typical / fast       0.214 / 0.120 /       0.222 / 0.107 /
                                       0.054 ns              0.057 ns
shift setup, slow / typical / fast     8.214 / 8.801 /       8.047 / 8.695 /
                                       9.169 ns              9.109 ns
shift hold, slow / typical / fast      0.214 / 0.120 /       0.237 / 0.126 /
                                       0.054 ns              0.068 ns
cycles with an unknown control output  117                   0
=====================================  ====================  ====================

The clock tree, repair and routing were run again after the new stitch, so the
small changes in functional slack are those of a new layout and are not traced to
the chain ends.

The sign-off command, run with ``slack``, ``electrical``, ``structure``, ``crossings``
and ``equiv`` only, passed all five on the new layout:

==========  =============  =============
Mode        Setup (ns)     Hold (ns)
==========  =============  =============
func slow   1.048          0.230
func typ    2.913          0.140
func fast   3.332          0.080
shift slow  8.038          0.230
shift typ   8.723          0.140
shift fast  9.132          0.080
==========  =============  =============

The block's own checks (``make checks``) passed: both four-state checks, the shift
of every chain (512 bits compared per chain, none wrong), the clock tree slew, the
outline and TopMetal2. The other sign-off checks (DRC, LVS, IR drop, antennas, the
testbench and the rest) were not run on this layout. Equivalence compares the
functional mode only and leaves ``scan_out`` out, so the chain ends are covered by
the shift simulation and the chain check alone.
