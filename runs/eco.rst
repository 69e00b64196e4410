Routed ECO
==========

The ECO stage (``flow/eco.tcl``) works on the routed database. Each round writes the
layout, extracts it and times it at the slow and fast corners. A round that finds
setup, hold and the slew, capacitance and fanout limits all within the stage's
targets ends the stage and keeps the layout as it is. Otherwise the round removes the
fill, puts a delay cell before each input pin whose hold slack is under the target,
repairs setup and limits if they fail, legalizes, destroys the wires of every net whose
pins were added, moved or changed, updates the global routes incrementally, fills
again and routes in detail. The stage stops after three rounds. The hold target is
0.05 ns at both corners and the setup target 0 ns.

Why the routed layout needs one
-------------------------------

Hold is repaired before routing on wires estimated from the global routes, with a
margin of 0.1 ns. After routing the worst hold slack at the fast corner came out at
0.021 ns, at the address of W0:

::

    u_linebuf.launch_address[3]$_DFF_PP0_/Q    global routes   0.202 pF   0.350 ns
                                               extracted       0.095 pF   0.286 ns
    u_linebuf.u_w0.u_macro/A_ADDR[3]           hold slack      0.333 ns (estimated)
                                                               0.021 ns (extracted)

Over a sample of 6,682 signal nets the estimate and the extraction agree to within 5%
in total, but single nets differ by up to a factor of two either way, and the SRAM
address nets, which are long and carry few hold cells, decide the worst slack. A
larger margin does not help: at 0.15 ns the repair added 1,575 hold buffers instead
of 1,066, and the routed fast-corner hold came out at 0.009 ns. The last hold slack is
therefore mended on the extracted layout.

Delay cells against hold repair
-------------------------------

The first version of the stage called the timing repair for hold. Tried on a copy of
the routed database with a target of 0.07 ns, it found 44 ends under the target and
added 844 buffers, about 20 an end, because it also pads every end that meets the
target narrowly. The stage now puts one delay cell (``sg13g2_dlygate4sd1_1``, or
``sg13g2_dlygate4sd3_1`` for a deficit over 0.1 ns) before each late input, which
moves that pin alone.

Result
------

On the build of commit ``3a12536`` the stage ran one round:

::

    round 0: setup 0.970 ns, hold 0.214 ns slow and 0.021 ns fast, 0 slew, capacitance and fanout violations
    round 0: delay cells before 2 inputs under the hold target
    round 1: setup 0.970 ns, hold 0.214 ns slow and 0.054 ns fast, 0 slew, capacitance and fanout violations
    cells added 2, resized 0, nets routed again 4
    router violations 0, antenna violations 0

=========================  =============  =============
Figure                     routed         after the ECO
=========================  =============  =============
worst setup slack, slow    0.970 ns       0.970 ns
worst hold slack, slow     0.214 ns       0.214 ns
worst hold slack, fast     0.021 ns       0.054 ns
cells, without fill        34,084         34,086
router violations          0              0
antenna violations         0              0
=========================  =============  =============

The two delay cells stand before an address bit and a data bit of W0 (``A_ADDR``,
``A_DIN``). The round took 6 s, most of it in detailed routing of the four nets and the
check of the whole layout.

Sign-off checks on the final layout
-----------------------------------

The sign-off command's checks of timing, layout and power (slack, electrical,
parasitics, clocks, routing, antenna, placement, grid, macros, equiv, structure, power,
ir and sdc) were run on this layout. All passed but one:

::

    FAIL  structure    5 of 6 items passed, 14 s
            fail latch: 50 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
    PASS  slack        36 of 36 items passed, 65 s
    PASS  power        3 of 3 items passed, 344 s
    PASS  ir           2 of 2 items passed, 397 s
    figures: ... power_mw=77.672 period_ns=8.417 setup_slack_ns=0.97528 hold_slack_ns=0.066069

The kit's DRC deck, main and extra rules, and LVS passed on the GDS of the same layout
(``--only drc,lvs``), with the SRAMs as black boxes and without the density rules:

::

    PASS  lvs          10 of 10 items passed, 412 s
    PASS  drc          3 of 3 items passed, 1648 s
            note: density was not checked

The 50 lockup latches of the scan chains (``scan_chains.rst``) are not yet listed as
allowed latches in the sign-off configuration. The static drop was 0.06% on each
rail with the supply fed at every TopMetal1 strap, which says little about the chip's
own feed points. The sign-off hold slack (0.066 ns) is 12 ps above the flow's own
reading, and its setup slack (0.975 ns) 5 ps above it.
