Metal-only ECO of release 3.2
=============================

Release 3.2 raises ``frame_error`` for a configuration beat taken while a frame is in
progress (Specification, "Metal-only ECO (release 3.2)"). The stage runs on release
3.1's routed database, rebuilt by make (``build/pnr_spares/final``, whose ``final.def``
came out as released, ``390c7d42...``), with ``make OUTLINE=metal route gds views``. The
routing passes, the load session, the final stage and the views took 47 s on 8 threads.
The reports are in
``build/pnr_metal/reports/``: ``metal_eco.rpt`` (cluster, connections, counts),
``metal_nets*.txt`` (the changed nets of each routing pass) and ``metal_timing.rpt``.

First layout
------------

The first run (scripts that were not committed) read ``in_valid`` and ``in_user[1]``
through the cluster's NAND, as the plan then said, and routed every changed net anew on
all layers. Its cluster report::

    clusters by added wire, centre to the register and to the nearest pin of each net read (um):
      cluster 09 at (718.9, 383.7): 363.0
      cluster 25 at (864.8, 398.8): 630.0
      cluster 04 at (718.9, 266.5): 1019.6
    cells added 0, removed 0, moved 0, resized 0

Ten nets were routed again with no router violation, and the sign-off command gave every
check a pass on it but ``record``, which had no row for ``dpf_metal`` yet (31 passed,
27 minutes, setup +0.117 ns and hold +0.070 ns as in release 3.1). But ``in_valid``'s
550 um trunk was routed anew for one new load, and its DEF showed changed wires on
Metal1 to Metal5 and Via1 to Via4, nine masks. The review found this (MR2 in the review
table), and the layout was made again.

Failed attempts
---------------

=============================================  ==============================================
Attempt                                        Outcome and fix
=============================================  ==============================================
spares taken off their tie cells               ODB-0370: the spares and their tie nets are
                                               don't-touch; the used ones are released first
scratch session writes the held nets as        ODB-0465: a patch of 115 x 25 nm is odd in both
special wires                                  directions; the held copies are removed before
                                               the DEF is written, since only the changed
                                               nets leave the session
scratch session under the flow's guard         GRT-0300 and GRT-0301 (no timing), and the
against guessed defaults                       session's routing end check on the emptied nets;
                                               both let pass in ``tools/``, the routing is
                                               judged on the spliced layout
layout read back whole from the spliced DEF    passed every check, but the flow's extraction of
                                               a database read from DEF differs from that of
                                               the released one: the weight stage read
                                               +0.036 ns and release 3.1 read the same way
                                               +0.048 ns (+0.067 ns from its own database). The
                                               changed nets' routes are now encoded into the
                                               edited database, and the weight stage reads
                                               +0.067 ns, as in release 3.1
kept wires, every net routed under Metal4      the router took off ``in_valid``'s Metal5 wires
                                               above its top layer and routed it anew (40
                                               segments removed)
kept wires, all layers, Metal5 closed to the   ``in_valid``'s branch still dropped from its
global router                                  Metal5 trunk through a new Via4
the same in a second pass for kept nets that   GRT-9700: adjustments above the top layer of
reach Metal5                                   the first pass; only layers up to the pass's
                                               top layer are adjusted
=============================================  ==============================================

The fix that kept Metal5 and Via4 was to read the configuration unit's write enable
(``u_config._0238_``, the AND2 of ``in_valid`` and ``in_user[1]`` 33 um from the cluster)
through the cluster's inverter instead of the two register outputs, so that no net of
the change reaches above Metal4 and the second pass has nothing to route.

Kept layout
-----------

The stage's report (the scripts of commit ``30e07b4`` and after; the mapping is that of
commit ``1592043``)::

    cluster used: 09
    spare_09_inv_2 A: u_config._0238_
    spare_09_nor2_2 A: metal_config_beat_n
    spare_09_nor2_2 B: _0649_
    spare_09_mux2_1 A0: u_frame._199_
    spare_09_mux2_1 A1: _0648_
    spare_09_mux2_1 S: metal_config_beat_idle_frame
    u_frame.error$_DFF_PP0_ D: metal_error_next, was u_frame._199_
    cells added 0, removed 0, moved 0, resized 0

Nine nets were routed again in the first pass, under Metal4, and none in the second.
The write enable and both state nets kept their wires and gained a branch. The old ``D``
net and the two tie nets lost a pin and were routed anew. Global and detailed routing of
the nine nets took 0.3 s and 3.3 s with no violation, and the splice found every other
line of the DEF equal to release 3.1's (795,850 lines). ``make OUTLINE=metal eco-wires``
found no other net rerouted::

    nets rerouted 9: 9 whose pins changed, 0 neighbours
    ECO WIRES PASS: no clock or port net rerouted

=====================================  =============  ==========
Net                                    Release 3.1    Release 3.2
=====================================  =============  ==========
write enable (``u_config._0238_``)     154.3 um       182.2 um
``state[0]`` (``_0648_``)              67.2 um        135.4 um
``state[1]`` (``_0649_``)              47.7 um        125.8 um
old ``D`` (``u_frame._199_``)          25.7 um        110.5 um
``metal_config_beat_n``                new            4.3 um
``metal_config_beat_idle_frame``       new            11.4 um
``metal_error_next``                   new            105.3 um
``spare_09_tie_0_low``                 51.4 um        52.7 um
``spare_09_tie_1_low``                 41.5 um        50.3 um
=====================================  =============  ==========

.. image:: ../doc/figures/metal_eco.png
   :width: 600

The picture (``make OUTLINE=metal metal-picture``) shows the four changed cells in red
(the inverter, NOR and multiplexer of cluster 09 on the left, the error register on the
right) and the wires of the seven nets that carry the change, by layer: Metal2 blue,
Metal3 green, Metal4 orange. The state nets' and the write enable's old wires are drawn
with their new branches.

Masks
-----

``make OUTLINE=metal mask-compare`` compared release 3.1's and 3.2's GDS layer by layer
(150 s)::

    8/0     Metal1.drawing       metal  changed  7413697           7413697     5             0.170
    10/0    Metal2.drawing       metal  changed  3447164           3447179     25            8.744
    19/0    Via1.drawing         via    changed  2852749           2852753     10            0.361
    29/0    Via2.drawing         via    changed  1363192           1363199     25            0.902
    30/0    Metal3.drawing       metal  changed  1383630           1383688     26            73.790
    49/0    Via3.drawing         via    changed  695101            695125      24            0.866
    50/0    Metal4.drawing       metal  changed  178009            178046      12            16.353
    build/pnr_spares/final.gds against build/pnr_metal/final.gds: 33 layers, 7 not the same, 150 s
    MASKS PASS

The columns are the layer, the shapes in each file, and the polygons and area of their
difference (um2). Every base layer, Via4, Metal5, TopVia1, TopMetal1 and the pin and
text layers are the same. ``make OUTLINE=metal mask-compare-case`` moved one cell by
3 um in a copy, which the compare rejected on Activ, GatPoly, Cont, pSD and NWell.

Timing
------

The changed paths, on the flow's extraction of the final layout (``make OUTLINE=metal
changed-paths``), worst setup and hold slack through each net:

=====================================  ==========  ==========  ==========  ==========  ==========  ==========
Through                                func slow   func slow   func fast   capture     capture     capture
                                       setup       hold        hold        slow setup  slow hold   fast hold
=====================================  ==========  ==========  ==========  ==========  ==========  ==========
old ``D`` and ``metal_error_next``     +0.566 ns   +0.991 ns   +0.338 ns   +13.552 ns  +0.990 ns   +0.338 ns
``state[0]``                           +1.736 ns   +0.679 ns   +0.217 ns   +14.722 ns  +0.679 ns   +0.217 ns
``state[1]``                           +1.831 ns   +0.690 ns   +0.224 ns   +14.817 ns  +0.690 ns   +0.224 ns
write enable                           +2.297 ns   +1.362 ns   +0.474 ns   +15.283 ns  +1.362 ns   +0.474 ns
``metal_config_beat_idle_frame``       +4.429 ns   +1.048 ns   +0.366 ns   +17.415 ns  +1.048 ns   +0.366 ns
=====================================  ==========  ==========  ==========  ==========  ==========  ==========

The typical corner lies between (func setup +3.040 ns and hold +0.383 ns at worst). The
old paths lost 0.58 ns of setup slack (release 3.1: +1.145 ns at the slow corner), as
the plan estimated, and the new path from ``state[0]`` through the multiplexer's ``A1``
is the shortest into the error register (release 3.1's shortest: +0.283 ns at the fast
corner). Every changed path is far from the block's worst, so the sign-off figures are
release 3.1's: setup +0.117 ns (weight stage), hold +0.070 ns.

Sign-off and own checks
-----------------------

``signoff run signoff/dpf_metal.toml --record`` (27 minutes) gave SIGNOFF PASS with 31
checks passed, and wrote the 14 figures of ``dpf_metal`` to ``runs/signoff.csv``
(``runs/signoff.rst``). Its ``frozen`` check found no change in the base layers, clock
tree, ports, pins, pin order and outline, and its goals read 0 cells added, removed,
moved and resized and 9 nets rerouted. The run was made on the layout read back from
DEF. The layout with the encoded routes has the same ``final.def`` and GDS
(``1487b05d...``), so the run stands for it. The own checks on the kept layout::

    xcheck-rtl       XCHECK PASS
    xcheck-netlist   XCHECK PASS
    scan-shift       SCAN PASS
    clock-tree       slew       8053 pins   worst 88.1 ps at u_holefill.u_h0.u_macro_clock7057/A, 0 over the limit
    outline          outline unchanged and floorplan targets met on the final layout
    topmetal2        TopMetal2 clear
    weight-stage     WEIGHT PASS: 4320 pairs of one cycle, worst slack 0.067 ns
    feeds-check      feeds: signoff/dpf_metal_feeds.toml matches the layout (VDD 208, VSS 208)
    equiv-final      routed netlist against the RTL: test_mode 0 equal, test_mode 1 equal
    lef-compare      outline, pins and obstructions equal to build/views_spares/dpf.lef
    spare-check      SPARES PASS
    spare-check-case (the bad copy rejected)
    spare-change-case (the bad copy rejected)
    eco-wires        ECO WIRES PASS: no clock or port net rerouted
    eco-wires-case   (the bad copy rejected)
    capture-test     CAPTURE PASS
    capture-test-case release 3.1's netlist rejected on u_frame.error
    mask-compare     MASKS PASS
    mask-compare-case moved cell rejected on base layers

The clock-tree check ran in the three modes and found the SRAM offsets at the slow
corner between 0.757 ns (C) and 0.931 ns (W3), inside the band of 0.50 to 1.00 ns, and
the worst typical clock-pin slew 88.1 ps, as in release 3.1. The capture test loads nine
states through the chains (Specification, "Metal-only ECO
(release 3.2)", Test) and took a few seconds. Before it ran on the routed netlist, it was
run on a scratch copy of release 3.1's netlist with the three spares rewired by hand,
where it passed, and on two bad copies: with the multiplexer's ``A0`` on its tie cell it
failed in the stray-pixel, frame-start and line-error states, and with ``S`` tied high
in five states. The frame and idle states alone passed both bad copies. The spare check
counts 61 inverter, NOR and multiplexer spares and 62 of every other cell free, and its bad
copy (the multiplexer's ``A1`` moved to ``state[1]``) failed with ``the used spares
connected as planned``. A wrong digest of release 3.1's DEF stops the splice::

    FAIL  build/pnr_spares/final.def is not the released layout: sha256 390c7d42..., released 0000...

The bench's ``metal_config`` run passed on the routed netlist in the four-state
simulator (``make bench-metal-netlist NETLIST=build/views_metal/dpf.v``, 2.7 s) and
failed on release 3.1's (2.5 s, eight pulses missing). ``make OUTLINE=metal
port-timing`` passed.

The views
---------

``build/views_metal/`` holds release 3.1's LEF, chain definitions and scan ports
unchanged (the same bytes). The functional and capture Liberty models differ from
release 3.1's by at most 5.2 ps (slow) and 1.5 ps (fast) in any table value, and the
SDC of each mode only in the reference register that its port budgets count from, which
the sign-off command's SDC procedure picks at the mean clock arrival. ``change_list.txt`` lists the ten
pins whose net changed, and ``masks.txt`` the mask compare above.

Not checked
-----------

The chip's capture patterns were not generated, and no fault coverage of the new gates'
pins was computed. The fallback of the plan (the next cluster, or a buffer or inverter
pair for hold) was not needed and was not exercised. The block carries no metal fill, so
the fill that the chip adds over it must be made again on the seven changed layers.
