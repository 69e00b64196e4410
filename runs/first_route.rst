First routed layout
===================

The placed design of commit ``3a12536`` (27,517 cells, 5,346 flops) was taken through
scan stitching, the clock tree, repair at the slow and fast corners, global and
detailed routing, fill and the GDS merge with ``make route timing gds``. The whole
run from the floorplan takes under two minutes on eight threads, and gives the same
DEF at every stage with four threads as with eight.

Timing was first read on a layout that had no wires
---------------------------------------------------

The first routed layout seemed to miss hold at the SRAM inputs by up to 0.49 ns at
the slow corner, although repair had left 0.19 ns of hold slack on estimated wires:

::

    u_linebuf.launch_address[14]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)   0.288   1.320
    u_linebuf.u_w1.u_macro/A_ADDR[5]                              1.533 arrival
                                                  library hold    0.794
                                                                 -0.486 slack (VIOLATED)

The flop drives a 980 um net, but the report showed 5 fF on it. The timing stage had
extracted the layout without handing the result to the timer, so every net was timed
as its pin loads alone. Extraction is now written as SPEF and read back, in the route,
ECO and timing stages alike. The slow and fast corners read copies of it with 1.12 and
0.88 times the nominal capacitance, which is the spread that sign-off applies to the
kit's nominal rules.

Scan input hold and port buffers
--------------------------------

On the extracted wires one hold path still failed, by 7 ps at the fast corner: the
scan input ``scan_in[1]`` reached the first flop of its chain over 0.10 pF of wire with
no cell between. The sign-off command's electrical check failed on 27 such ports in
the same run:

::

    FAIL  electrical   18 of 19 items passed, 54 s
            fail port_buffers: 27 ports meet logic with no buffer or pad between:
            m_axis_tdata[12], m_axis_tdata[14], m_axis_tdata[3], m_axis_tdata[6], ...

The stitch stage now puts a buffer beside every input and output port that switches,
before the clock tree. ``scan_en`` gets the root of its own tree at the pin, and
``test_mode`` is held constant in every mode. The buffers cost nothing at the slow
corner and removed the hold miss.

===============================  =================  =================
Figure                           first route        with port buffers
===============================  =================  =================
worst setup slack, slow          0.977 ns           0.980 ns
worst hold slack, slow           0.138 ns           0.218 ns
worst hold slack, fast           -0.007 ns          0.059 ns
overflow after global routing    15 tracks          6 tracks
router violations                0                  0
antenna violations, after route  0                  0
cells, without fill              34,068             34,082
utilization                      0.5822             0.5822
===============================  =================  =================

The slack above is from the flow's own timing stage (``build/pnr/reports/final_*.rpt``).
The sign-off command's quick checks on the layout with port buffers (placement, grid,
macros, antenna, electrical, slack, clocks and routing) all passed, with a setup slack
of 0.989 ns and a hold slack of 0.067 ns:

::

    PASS  electrical   19 of 19 items passed, 54 s
    PASS  slack        36 of 36 items passed, 55 s
    PASS  clocks       10 of 10 items passed, 88 s
    PASS  routing      6 of 6 items passed, 169 s

Routing
-------

Global routing ends with six gcell edges one track over the adjusted capacity, each
with free tracks left, so nothing is over the real capacity. Lower adjustments were
tried on the same repaired placement: Metal2, Metal3 and TopMetal1 at 0.35, 0.35 and
0.1 left two such edges, and 0.4, 0.4 and 0 left seven, with setup within 30 ps of
each other. The remainder is noise of the router's search, and the adjustments stay
as they were set for placement. Detailed routing starts from 13,695 violations and clears them in its
second pass. It then cures the antenna violations of 83 nets with 88 jumpers and one
diode, and the global repair ahead of it leaves none. Nothing is drawn on TopMetal2.

SRAM inputs
-----------

Hold repair put a delay cell or buffer chain in front of every SRAM data, address and
control input that is not tied. Of the 608 connected inputs, 601 are driven from a
cell in the channel in front of the macro. The worst hold slack at these pins is
0.22 ns at the slow corner and 0.06 ns at the fast corner, where hold is tighter
because the launching flops are faster.

Decks
-----

The GDS of the layout with port buffers was then run through the kit's DRC deck, main
and extra rules, and through LVS, with the sign-off command (``--only drc,lvs``). Both
passed with the SRAMs as black boxes:

::

    PASS  lvs          10 of 10 items passed, 583 s
    PASS  drc          3 of 3 items passed, 1716 s
            note: density was not checked

Not checked here
----------------

The density rules were not checked, and the layout has no metal fill. IR drop, power
and the equivalence of the routed netlist were not part of these runs. The same run
of all checks over this layout found the netlist unreadable, because the stitch stage
gave each scan-enable buffer and lockup latch the name of its own output net. The
stage now names them apart, and the final stage fails on any instance that has the
name of a net.
