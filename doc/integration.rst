Integration
===========

``dpf`` is delivered as a flat hard block with its own power grid up to TopMetal1, in
one of two outlines with the same netlist, ports and timing: release 1.0's, fixed at
RTL freeze, and the compact outline of release 2.0 (Specification, "Compact outline").
Release 2.1 is the compact layout with a functional ECO at the output (see `Release
2.1`_), and release 3.0 the same function laid out again for 142.56 MHz in the compact
outline with the same pins (see `Release 3.0`_).
This document gives what the chip needs to place, connect, supply, time and test
either. Port behaviour is specified in the Interface document.

Figures of release 1.0 come from its release run, ``make signoff`` from an empty build
folder on its release commit, and those of the compact outline from its sign-off run
(``runs/signoff.rst``). Each names the report or check that gave it.

Outline and placement
---------------------

The block is a rectangle (Specification, "Floorplan" and "Compact outline"). It is
placed unrotated (orientation N), with the input stream on the west edge, where the
stereo matcher abuts it, and the output stream on the east edge, towards the output
formatter across the die.

==========================  ===========================  ===========================
Figure                      Release 1.0                  Release 2.0, compact
==========================  ===========================  ===========================
die                         2,132.64 x 1,500.66 um       1,999.20 x 1,262.52 um
                            (3,200,368 um2), width to    (2,524,030 um2), width to
                            height 1.421                 height 1.584
core                        2,112.48 x 1,477.98 um       1,979.04 x 1,239.84 um
core inset                  10.08 um at the west and     the same
                            east edges, 11.34 um at the
                            south and north edges
placement sites             the kit's ``CoreSite``,      the same
                            0.48 um by 3.78 um
==========================  ===========================  ===========================

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the chip routes
nothing but TopMetal2 across the block. The inset between core and die holds no cell.
The chip needs no keep-out outside the outline, except that its own cells and wires
must leave the pins reachable: a wire leaves each pin on its own layer, straight out
of the edge.

Pins
----

Signal pins are 0.2 um wide and 0.72 um deep on the die edge, from the abstract LEF
(``build/views/dpf.lef``, ``build/views_compact/dpf.lef``). Edges and layers are the
same in both outlines, and positions are given from the die's lower left corner. Budgets
count from the mean clock arrival at the block's port registers (see "Clock").

=============================  =====  =======  ===============  ===============  ========================
Pins                           Edge   Layer    Position, 1.0    Position, 2.0    Budget outside the block
                                               (um)             (um)
=============================  =====  =======  ===============  ===============  ========================
``s_axis_tdata[31:0]``,        west   Metal3   y = 207.90 to    y = 280.14 to    input, 3.4 ns after the
``s_axis_tuser[1:0]``,                         452.34           440.58           edge
``s_axis_tvalid``,
``s_axis_tlast``
``s_axis_tready``              west   Metal3   y = 413.70       y = 422.94       output, 4.2 ns before
                                                                                 the next edge
``m_axis_tdata[15:0]``,        east   Metal3   y = 1,414.14 to  y = 853.86 to    output, 4.2 ns before
``m_axis_tuser``,                              1,437.66         926.94           the next edge
``m_axis_tvalid``,
``m_axis_tlast``,
``frame_error``
``clk``                        south  Metal2   x = 1,149.60     x = 1,055.52     clock, see "Clock"
``rst_n``                      south  Metal2   x = 1,146.72     x = 1,145.76     asynchronous, see
                                                                                 "Reset"
``scan_in[7:0]``               south  Metal2   x = 916.32 to    x = 851.04 to    input, 3.4 ns after the
                                               1,214.88         857.76           edge
``scan_out[7:0]``              south  Metal2   x = 1,062.24 to  x = 998.88 to    output, 4.2 ns before
                                               1,076.64         1,009.44         the next edge
``scan_en``, ``test_mode``     south  Metal2   x = 922.08,      x = 850.08,      static in both modes,
                                               1,148.64         1,148.64         see "Test"
=============================  =====  =======  ===============  ===============  ========================

The specification gives the stream ports their budgets. It gives none for the scan
ports, and the block takes the stream ports' budgets for them, in both modes, which
leaves the tester far more room at the shift clock of 20 ns. Every input is driven as
by ``sg13g2_buf_4``. Output loads are 20 fF on ``m_axis_*`` and ``frame_error`` and
10 fF elsewhere. Setup uncertainty is 250 ps and hold uncertainty 50 ps, with 5%
on-chip variation. The LEF carries the kit's antenna figures for every signal pin.

Supply
------

The supply pins are the vertical TopMetal1 straps of ``VDD`` and ``VSS``, which the
chip's TopMetal2 grid contacts from above. The SRAM array supply ``VDDARRAY!`` is joined
to ``VDD`` inside the block. Nothing of the block is drawn on TopMetal2.

The static drop limit of 3% of the supply on each rail is shared between the chip and
the block, since their drops add. The block takes 0.1% on each rail, which leaves the
chip's grid 2.9% up to the straps. Its drop is computed with the chip's grid taken as
horizontal TopMetal2 straps, one ``VDD`` and one ``VSS`` strap in every 151.2 um, with
the ``VSS`` strap half a pitch above the ``VDD`` strap. Each crossing with a TopMetal1
strap of the same net is a feed point, 280 for each net in release 1.0
(``signoff/dpf_feeds.toml``) and 208 in the compact outline
(``signoff/dpf_compact_feeds.toml``), each checked against its layout by ``make
feeds-check``. The chip's grid must therefore contact every TopMetal1 strap of each net
at least once in every 151.2 um of its length. The straps are 4 um wide at a 75.6 um
pitch in both outlines, the first ``VDD`` strap 20 um from the core's west edge.

=========  ======================  ======================  ===================================
Rail       Static drop, 1.0        Static drop, 2.0        Run
=========  ======================  ======================  ===================================
``VDD``    0.047% (0.56 mV)        0.068% (0.82 mV)        sign-off ``ir``, 78.0 and 78.4 mW
``VSS``    0.086% (1.03 mV)        0.067% (0.81 mV)        at the typical corner on the
                                                           workload run
=========  ======================  ======================  ===================================

Fill and density
----------------

The block carries no metal or active fill. As drawn, its layers stand below the kit's
minimum densities, so the chip's fill must cover the block's area. Fill may go into
the block's free area on every layer under the chip's own fill rules, and no fill
keep-out is needed inside the block. Densities over the die, by the kit's density
rules (``make density`` and ``make OUTLINE=compact density``, which fail for this
reason, ``runs/antenna_density_ir.rst``):

==========  ============  ============  =============
Layer       Release 1.0   Compact       Kit's range
==========  ============  ============  =============
Activ       32.3%         33.4%         35% to 55%
GatPoly     24.1%         21.3%         at least 15%
Metal1      27.2%         31.4%         35% to 60%
Metal2      17.8%         22.4%         35% to 60%
Metal3      20.5%         26.1%         35% to 60%
Metal4      20.6%         25.9%         35% to 60%
Metal5      12.8%         15.7%         35% to 60%
TopMetal1   15.2%         14.9%         25% to 70%
TopMetal2   0             0             25% to 70%
==========  ============  ============  =============

Activ cannot reach 35% inside the block, since its rows are full of cells and fill
cells carry no Activ. The chip's fill must make up the difference around the block.

Clock
-----

``clk`` is the only clock: 118.8 MHz (8.417 ns) in operation and 50 MHz in scan shift.
The block builds its own tree from the ``clk`` pin, with 50 clock gates, behind which
5,036 of the 5,346 registers lie (``make clock-tree``). The chip delivers the clock to
the pin with its own tree balanced to it. Port budgets count from the mean arrival at
the block's 73 port registers, which the chip's tree should take as the block's
insertion delay.

==========  ========  =================  ================  =============  =============
Outline     Corner    Mean arrival at    Skew at port      Register       Register
                      port registers     registers         insertion      skew
==========  ========  =================  ================  =============  =============
1.0         slow      1.771 ns           0.151 ns          1.639 to       0.313 ns
                                                           1.952 ns
\           typical   1.141 ns           0.095 ns          1.029 to       0.191 ns
                                                           1.220 ns
\           fast      0.784 ns           0.066 ns          0.692 to       0.121 ns
                                                           0.813 ns
2.0         slow      1.630 ns           0.105 ns          1.556 to       0.233 ns
                                                           1.789 ns
\           typical   1.026 ns           0.078 ns          0.964 to       0.127 ns
                                                           1.091 ns
\           fast      0.685 ns           0.061 ns          0.634 to       0.078 ns
                                                           0.712 ns
==========  ========  =================  ================  =============  =============

The mean arrival and port skew are from the sign-off command's ``clocks`` check, the
register figures from ``make clock-tree``, both in the functional mode. The worst slew
at any pin of the tree is 117.3 ps at the typical corner and 182.1 ps at the slow one in
release 1.0, and 96.2 ps and 150.7 ps in the compact outline (``make clock-tree``). The
compact outline's tree is 0.14 ns shorter at the slow corner, so the chip's tree must
be balanced to the outline that it places.

Reset
-----

``rst_n`` is asynchronous to ``clk`` and may be driven by any chip reset. It must be
held low for at least one clock period. The block synchronizes the release in two
stages, so ``s_axis_tready`` rises after the third rising edge of ``clk`` after
``rst_n`` rises. Inside the block ``rst_n`` reaches only the synchronizer, in 0.773 ns
including recovery at the slow corner and 0.298 ns at the fast one in release 1.0, and
0.768 ns and 0.295 ns in the compact outline (``make port-timing``). Its assertion is bounded by one clock period, with no port budget.

Test
----

The block is fully scanned in eight chains. ``test_mode`` at 1 takes the internal reset
straight from ``rst_n``, and ``scan_en`` at 1 shifts the chains and opens every clock
gate. In operation both are 0. The SRAMs' built-in test ports are tied inactive inside
the block and are not brought out.

====================  =============================================================
Figure                Value
====================  =============================================================
chains                8, from ``scan_in[i]`` to ``scan_out[i]``
chain lengths         669, 669, 668, 668, 668, 668, 668, 668 flops
lockup latches        58 (``sg13g2_dllrq_1``), 2 to 15 a chain in release 1.0 and
                      3 to 17 in the compact outline
shift clock           20 ns (50 MHz), setup slack 8.038 ns at slow and hold slack
                      0.080 ns at fast in release 1.0, 8.075 ns and 0.060 ns in
                      the compact outline
scan_out              each chain ends on a configuration register
====================  =============================================================

The chain lengths, latches and shift figures are from ``make scan-shift``, which
shifts random data through every chain of the routed netlist, and from the sign-off
command's ``slack`` check in the mode ``shift``. In releases 1.0 to 3.0 ``scan_en`` and
``test_mode`` are held constant by case analysis in both timed modes, so no path from
them is timed. They must settle with the clock stopped, or at least one shift period
before the next rising edge of ``clk``. ``scan_en`` has its own buffer tree with at most
eight loads a buffer. Release 3.1 times the capture edge on the tester's clock
("Release 3.1" below), and at-speed capture is not a timed mode of any release.

Timing models
-------------

The Liberty models at the slow and fast corners carry the block's timing at its ports
relative to the rising edge of ``clk`` at its pin. ``make port-timing`` times each model
as one instance under the block's functional constraints and sets its figures beside
those of the routed layout under the same constraints. In the table, setup and hold
are the worst requirements of the inputs, and clock to output the latest and earliest
arrival at the outputs, in ns.

=================  ====================  =========  =========  =========  =========
Ports              Figure                Slow       Slow       Fast       Fast
                                         Liberty    layout     Liberty    layout
=================  ====================  =========  =========  =========  =========
stream input       setup                 0.100      0.102      -0.093     -0.092
\                  hold                  1.304      1.302      0.562      0.560
stream output      clock to output, max  3.648      3.645      1.398      1.397
\                  clock to output, min  2.424      2.422      0.992      0.990
``s_axis_tready``  clock to output, max  2.639      2.635      1.070      1.069
\                  clock to output, min  2.345      2.342      0.955      0.954
``scan_in``        setup                 -0.108     -0.105     -0.182     -0.181
\                  hold                  1.145      1.142      0.545      0.544
``scan_out``       clock to output, max  2.963      2.957      1.242      1.239
\                  clock to output, min  2.369      2.366      0.995      0.994
``rst_n``          setup at ``clk``      -0.919     -0.918     -0.406     -0.405
=================  ====================  =========  =========  =========  =========

The compact outline's models, from ``make OUTLINE=compact port-timing``:

=================  ====================  =========  =========  =========  =========
Ports              Figure                Slow       Slow       Fast       Fast
                                         Liberty    layout     Liberty    layout
=================  ====================  =========  =========  =========  =========
stream input       setup                 -0.219     -0.217     -0.179     -0.178
\                  hold                  1.115      1.112      0.451      0.450
stream output      clock to output, max  3.165      3.161      1.234      1.233
\                  clock to output, min  2.127      2.125      0.851      0.850
``s_axis_tready``  clock to output, max  2.323      2.319      0.932      0.931
\                  clock to output, min  2.088      2.086      0.839      0.838
``scan_in``        setup                 0.175      0.177      -0.036     -0.034
\                  hold                  1.067      1.065      0.470      0.469
``scan_out``       clock to output, max  3.076      3.073      1.172      1.171
\                  clock to output, min  2.431      2.428      0.946      0.945
``rst_n``          setup at ``clk``      -0.709     -0.708     -0.294     -0.293
=================  ====================  =========  =========  =========  =========

The two agree within 5.4 ps at the slow corner and 2.5 ps at the fast one, port by
port, in release 1.0, and within 4.0 ps and 1.8 ps in the compact outline. The compact
outline's figures differ from release 1.0's by up to 0.48 ns (the latest output), with
its shorter clock tree and its own wiring, so the chip must read the models of the
outline that it places. The rest comes from the ``clk`` pin, which the model takes as one lumped load of
26.5 fF, so the driving buffer gives a slew 2.5 ps slower than through the block's own
wiring, and every figure moves as if the clock arrived about 3 ps later.

Two points matter when the chip reads the models. Their setup and hold checks already
hold the block's 5% on-chip variation, while their clock-to-output arcs are nominal, so
the chip derates the models' cell delays as its own and adds no derate to their checks.
``rst_n`` appears as a setup arc to ``clk`` that folds in the synchronizer's clock
latency, so the chip times it against ``clk``. The block's own bound, a maximum delay
of one period that ignores clock latency, would read 1.66 ns (release 1.0) or 1.45 ns
(compact) too optimistic at the slow corner on the model and must not be applied to it. ``scan_en`` and ``test_mode``
have no arcs in the models.

The timing reports among the views come from the router's own timer. They read the
output setup slack about 0.16 ns lower than the sign-off command (1.991 ns against
2.153 ns on ``frame_error`` at the slow corner in release 1.0). Output budgets are
referred to the clock pin of the register nearest the mean clock arrival, and the
router's timer takes the early, 0.95-derated arrival at that pin and credits the clock
reconvergence pessimism that it shares with the launching register, while the sign-off
timer takes the late, 1.05-derated arrival with no such credit (``runs/signoff.rst``).
The README gives the sign-off command's figures.

Views
-----

=====================  ==============================================  ==============================
View                   Contents                                        Built by, in ``build/views/``
=====================  ==============================================  ==============================
GDS                    the block with the SRAMs merged                 ``make views``, ``dpf.gds``
LEF                    outline, signal pins by edge and layer,         ``dpf.lef``
                       TopMetal1 supply pins, obstructions on Metal1
                       to TopMetal1
Liberty                slow (1.08 V, 125 C) and fast (1.32 V,          ``lib/dpf_slow.lib``,
                       -40 C) timing models                            ``lib/dpf_fast.lib``
netlist                scan-inserted gate-level Verilog                ``dpf.v``
chain definitions      a scan DEF, and each chain's flops and          ``scan_chains.def``,
                       lockup latches in order with its ``scan_in``    ``scan_chains.txt``
                       and ``scan_out``
SPEF                   parasitics at the slow, typical and fast        ``spef/dpf_<corner>.spef``
                       corners
SDC                    one file for each mode, ``func`` and ``shift``  ``sdc/dpf_<mode>.sdc``
timing reports         setup and hold, SRAM read, ports and            ``reports/<mode>_<corner>*.rpt``
                       electrical checks at each corner and mode
=====================  ==============================================  ==============================

``make views`` builds them all from the routed database of the flow, which ``make
route gds`` rebuilds from a clean checkout. ``make OUTLINE=compact views`` builds the
same set for the compact outline in ``build/views_compact/``. Nothing of them is kept
in the repository.

Release 2.1
-----------

Release 2.1 is release 2.0's compact layout with the functional ECO of the
specification ("Functional ECO"): an output pixel of disparity 0 leaves with confidence
0 in every bypass setting. It exists in the compact outline only. Release 1.0's outline
keeps the old rule.

=====================  ==========================================================
View or figure         Release 2.1 against release 2.0
=====================  ==========================================================
LEF, pins, outline     unchanged (the LEF is the same file byte for byte)
supply pins, feeds     unchanged straps and feed points; drop from the ECO's run
chain definitions      unchanged (the same files); capture responses change
GDS                    replace: eight gates and their wiring beside the output
                       register, near the east pins
netlist                replace: eight gates, eight nets, four changed data inputs
SPEF                   replace
Liberty                replace; the same port timing as release 2.0 except the
                       earliest output (``m_axis_tdata[11]``, 2.138 ns against 2.127
                       ns at slow and 0.855 against 0.851 ns at fast), and within
                       4.0 ps (slow) and 1.8 ps (fast) of the routed layout
                       (``make OUTLINE=eco port-timing``)
SDC                    replace; only the reference register of the port budgets
                       changes, as the register nearest the mean clock arrival
timing reports         replace
behavioural model      the chip's model of ``dpf`` must apply the new rule
=====================  ==========================================================

``make eco`` rebuilds release 2.0's database and applies the ECO, and ``make
OUTLINE=eco views`` builds the views of release 2.1 in ``build/views_eco/``. Test
patterns made for release 2.0 must be made again: shifting is unchanged, but a capture
with ``fill_pixel[11:0]`` at 0 and a nonzero confidence loads 0 where release 2.0 loads
the confidence.

Release 3.0
-----------

Release 3.0 is the 120 frames/s speed grade: release 2.1's function at 142.56 MHz (a
period of 7.014 ns), synthesized and laid out again in release 2.0's outline with its
pins (Specification, "120 frames/s grade"). The chip takes either grade in the same
place. Its SDC changes the period of ``clk`` to 7.014 ns and the reset's bound to one
period, and keeps the port delays (3.4 ns in, 4.2 ns out) in absolute time.

=====================  ==========================================================
View or figure         Release 3.0 against release 2.1
=====================  ==========================================================
outline, pins          unchanged: die, pin layers, places and sizes, and the
                       obstructions of Metal1 to TopMetal1, checked by ``make
                       OUTLINE=120fps lef-compare``
LEF                    replace: the same geometry, but the antenna figures of
                       41 pins follow the new wiring and cells, so the chip's
                       antenna check must read the grade's file
supply pins, feeds     unchanged straps and the same 208 feed points of each net
                       (``signoff/dpf_120fps_feeds.toml``)
chain definitions      replace: eight chains of 669, 669 and 6 x 668 flops on
                       the same ports, stitched anew by place; test patterns
                       must be made again
GDS, netlist, SPEF     replace
Liberty                replace, at the new period; the port timing is within
                       1.5 ps (slow) and 1.4 ps (fast) of the routed layout
                       (``make OUTLINE=120fps port-timing``)
SDC                    replace: period 7.014 ns
timing reports         replace
=====================  ==========================================================

The SRAM clock pins are clocked early against their capture registers inside the
block, 0.75 to 0.92 ns at the slow corner, 0.47 to 0.57 ns at the typical and 0.30 to
0.37 ns at the fast corner (``make OUTLINE=120fps clock-tree``). The chip sees none of
this at the ports: the register insertion delay is 1.65 to 1.87 ns slow, 1.02 to
1.16 ns typical and 0.66 to 0.75 ns fast, and the port budgets count from the mean
arrival at the port registers as before. ``make OUTLINE=120fps views`` builds the
grade's views in ``build/views_120fps/``.

The grade draws more current through the same feed points. The sign-off run of
``dpf_120fps`` gave 94.19 mW at the typical corner on the workload's activity at
142.56 MHz (78.45 mW for release 2.1 at 118.8 MHz), which is 78.5 mA at 1.2 V, or
0.38 mA on average at each of the 208 feed points of a net, and a static drop of 0.080%
on ``VDD`` and 0.077% on ``VSS``, inside the block's share of 0.1% on each rail.

Release 3.1
-----------

Release 3.1 is release 3.0's grade laid out again with 62 clusters of spare cells for
metal-only changes, and with a timed scan capture on the tester's 50 MHz clock
(Specification, "Spare cells and scan capture"). The chip takes it in release 2.0's
place with the same LEF geometry, pins, supply and feed points. ``make OUTLINE=spares
views`` builds its views in ``build/views_spares/``.

=====================  ==========================================================
View or figure         Release 3.1 against release 3.0
=====================  ==========================================================
outline, pins          unchanged: die, pin layers, places and sizes, and the
                       obstructions of Metal1 to TopMetal1, checked by ``make
                       OUTLINE=spares lef-compare``
LEF                    replace: the same geometry, but the antenna figures of
                       49 pins follow the new wiring and cells
supply pins, feeds     unchanged straps and the same 208 feed points of each net
                       (``signoff/dpf_spares_feeds.toml``)
chain definitions      replace: eight chains of 669, 669 and 6 x 668 flops on the
                       same ports, stitched anew; the spare flops are on none, and
                       test patterns must be made again
GDS, netlist, SPEF     replace: the netlist holds 558 spare cells and 248 tie
                       cells (``spare_*``)
Liberty                replace: ``dpf_slow.lib`` and ``dpf_fast.lib`` for the
                       functional mode, within 1.9 ps (slow) and 1.3 ps (fast) of
                       the routed layout (``make OUTLINE=spares port-timing``), and
                       new ``dpf_capture_slow.lib`` and ``dpf_capture_fast.lib``
                       with ``scan_en``'s setup and hold for the capture edge
SDC                    replace: ``func`` (7.014 ns), ``shift``, and new
                       ``capture`` (20 ns, ``scan_en`` timed, 8.0 ns outside)
timing reports         replace, for the three modes; in capture also
                       ``scan_en``'s paths to the scan flops and clock gates
spare list             new: ``spare_cells.txt``, each spare's instance, cell,
                       place, orientation and cluster, and each cluster's nearest
                       reset net with room for a load
=====================  ==========================================================

A capture pattern runs with ``test_mode`` and ``rst_n`` at 1, and ``scan_en`` low for
exactly one rising edge (Interface, "Scan test"). ``scan_en`` may arrive up to 8.0 ns
after the clock at the block's registers, so the chip's test tree has 40% of the
tester's period. The capture mode met setup by 3.94 ns (``scan_en`` to a clock gate's
test enable, slow) and hold by 0.070 ns (fast) in the sign-off run. For test-pattern
generation the 62 spare flops are flops outside every chain, with ``D`` tied low and
``Q`` open, so they neither control nor observe anything. The SRAMs stay black boxes as
in earlier releases, and the registers that capture their read data see unknown values
in a capture cycle unless the patterns write the memories first.

The SRAM clock pins are clocked 0.76 to 0.93 ns ahead of their earliest capture
register at the slow corner, 0.47 to 0.58 ns at the typical and 0.31 to 0.38 ns at the
fast corner, and the register insertion delay is 1.69 to 1.89 ns slow, 1.04 to 1.17 ns
typical and 0.67 to 0.76 ns fast (``make OUTLINE=spares clock-tree``). The sign-off
run gave 94.77 mW at the typical corner on the workload's activity at 142.56 MHz
(94.19 mW for release 3.0), which is 79.0 mA at 1.2 V, or 0.38 mA on average at each of
the 208 feed points of a net, and a static drop of 0.064% on ``VDD`` and 0.089% on
``VSS``, inside the block's share of 0.1% on each rail.


Release 3.2
-----------

Release 3.2 is release 3.1's layout with a metal-only change: ``frame_error`` also pulses
for a configuration beat taken while a frame is in progress (Interface, "Malformed
input"; Specification, "Metal-only ECO (release 3.2)"). Three spare cells of one cluster
are connected, and no cell is added, moved, removed or resized. The chip keeps the block
in the same place with the same LEF. ``make OUTLINE=metal views`` builds its views in
``build/views_metal/``.

=====================  ==========================================================
View or figure         Release 3.2 against release 3.1
=====================  ==========================================================
masks                  replace Metal1, Via1, Metal2, Via2, Metal3, Via3 and
                       Metal4; every other mask, the base layers among them,
                       stays (``masks.txt``, from ``make OUTLINE=metal
                       mask-compare``)
outline, pins, LEF     unchanged: the same LEF file
supply pins, feeds     unchanged straps and the same 208 feed points of each net
                       (``signoff/dpf_metal_feeds.toml``)
chain definitions      unchanged: the same files, eight chains of 669, 669 and
                       6 x 668 flops
GDS, netlist, SPEF     replace: three spares (``spare_09_inv_2``,
                       ``spare_09_nor2_2``, ``spare_09_mux2_1``) connected, three
                       new nets (``metal_*``)
Liberty                replace: the same arcs, no table value more than 5.2 ps
                       (slow) or 1.5 ps (fast) from release 3.1's, and within
                       the routed layout's port timing (``make OUTLINE=metal
                       port-timing``)
SDC                    replace: the same constraints; only the register that the
                       port budgets count from differs
timing reports         replace, for the three modes
spare list             replace: the three used cells marked ``used``
change list            new: ``change_list.txt``, each pin whose net changed, with
                       its net before and after
behavioural model      replace, with the patched model of ``eco/metal``
=====================  ==========================================================

The capture patterns must be made again. The chains and the scan ports are unchanged,
but the error register (``u_frame.error``, chain 5) now captures 1 where a loaded state
holds a configuration beat (``u_input.in_valid`` and ``u_input.in_user[1]`` at 1) and
``u_frame.state`` at ``FRAME``, and the three new gates' faults need states that set
each of their inputs to both values, such as those of ``make OUTLINE=metal
capture-test``. Patterns of release 3.1 that load no such state capture the same values.
The timing at the ports is release 3.1's within a few picoseconds, so the chip's timing
of the block's interface stands.


Release 4.0
-----------

Release 4.0 is release 3.2's function on new base layers, laid out again for power: the
window rows rotate among W1 to W4, hole fill's capture and hold registers have clock
gates of their own, the clock tree's leaves are the smallest buffer, and ``scan_en`` has
a tree of its own from its pin (Specification, "Power reduction (release 4.0)"). Every
port sees release 3.2's values in operation. The chip takes it in the same place with
the same outline, pins, supply straps and LEF geometry, but replaces every mask. ``make
OUTLINE=power views`` builds its views in ``build/views_power/``.

=====================  ==========================================================
View or figure         Release 4.0 against release 3.2
=====================  ==========================================================
masks                  replace all: new base layers, metal and vias
outline, pins          unchanged: die, pin layers, places and sizes, and the
                       obstructions of Metal1 to TopMetal1, checked by ``make
                       OUTLINE=power lef-compare`` against release 3.1's LEF
LEF                    replace: the same geometry; antenna figures follow the new
                       wiring
supply pins, feeds     unchanged straps and the same 208 feed points of each net
                       (``signoff/dpf_power_feeds.toml``)
chain definitions      replace: eight chains of 671 (five) and 670 (three) flops on
                       the same ports, 5,365 flops in all; the patterns must be made
                       again
GDS, netlist, SPEF     replace: 558 spare cells in 62 clusters as in release 3.1,
                       at new places
Liberty                replace: the same arcs for ``func`` and ``capture``, within
                       4.7 ps (slow) and 2.6 ps (fast) of the routed layout
                       (``make OUTLINE=power port-timing``)
SDC                    replace: the same constraints for the three modes
timing reports         replace, for the three modes; in capture also
                       ``scan_en``'s paths
spare list             replace: ``spare_cells.txt`` of the new places
power report           new: ``power.txt``, the sign-off power by group, unit and
                       cell class
behavioural model      unchanged from release 3.2
=====================  ==========================================================

The sign-off run gave 82.65 mW at the typical corner on the workload's activity at
142.56 MHz, against 94.77 mW for release 3.2: 69 mA at 1.2 V, or 0.33 mA on average at
each of the 208 feed points of a net. The memories take 35.86 mW, the clock network 8.20
mW, registers and latches 27.07 mW and the other cells 11.52 mW. The static drop is
0.065% on ``VDD`` and 0.119% on ``VSS``. ``VSS`` is over the block's share of 0.1%
(Supply), so with release 4.0 the chip's grid must keep its own drop on ``VSS`` to
2.88%. The worst point is one rail segment of the core's north-east corner, east of the
``VSS`` via stack at (1126.3, 1175.6) um, where the drop steps by about 1 mV across the
stack. ``VDD`` keeps to its share.

``scan_en`` reaches every scan flop and clock gate through a tree of 777 buffers in five
levels from its south pin, 2.00 ns to the latest scan flop and 2.10 ns to the latest
clock gate in ``capture`` at the slow corner, where release 3.1's repair strings (1,041
cells in 16 levels) took 7.02 ns (``make OUTLINE=power scan-enable-tree``). The slew at
a scan enable pin reaches 1.06 ns at one capture gate of W4's read port, which the
clock-tree stage moved 1.3 mm from its leaf buffer after the tree was built. In ``capture`` its setup slack is +8.224 ns (slow) and its hold slack
+0.434 ns at a scan flop and +0.657 ns at a clock gate (fast). The SRAM clock pins are
clocked 0.77 to 0.93 ns ahead of their earliest capture register at the slow corner, and
the register insertion delay is 1.62 to 2.01 ns (``make OUTLINE=power clock-tree``).

Release 5.0
-----------

Release 5.0 is the HD derivative: release 4.0's function for a 1920 x 1080 image at 50
frames/s, in a frame of 2,112 by 1,125 clocks at 118.8 MHz, with W0 to W4, H0 and H1 on
the 1024-word memory (Specification, "HD derivative (release 5.0)"). It is a block of
its own for the HD chip, with a new outline, pins, LEF and masks, and it signs off as
``dpf_hd``. ``make OUTLINE=hd views`` builds its views in ``build/views_hd/``.

=====================  ==========================================================
Figure                 Release 5.0
=====================  ==========================================================
die                    2,539.20 x 1,844.64 um (4,683,910 um2), core 2,519.04 x
                       1,821.96 um with the core margins of release 1.0
macros                 seven ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` and one
                       ``RM_IHPSG13_1P_512x64_c2_bm_bist``, inside the outline
``s_axis_*``           west edge, Metal3, y 550.62 to 584.22 um, beside channel A
``m_axis_*``,          east edge, Metal3, y 1,134.42 to 1,165.50 um, beside
``frame_error``        channel E
``clk``, ``rst_n``,    south edge, Metal2, x 1,119.84 to 1,419.36 um (``clk`` at
``test_mode``,         1,119.84, ``scan_en`` at 1,172.64, ``rst_n`` at 1,270.56)
``scan_*``
supply pins, feeds     TopMetal1 straps as in release 1.0, 408 ``VDD`` and 396
                       ``VSS`` feed points on the chip's 151.2 um pitch
                       (``signoff/dpf_hd_feeds.toml``)
clock                  118.8 MHz (8.417 ns) in operation, 50 MHz in shift and
                       capture; register insertion 1.54 to 2.05 ns (slow), 0.97
                       to 1.26 ns (typical), 0.65 to 0.81 ns (fast); port
                       registers within 0.128 ns of the mean at the slow corner
power, typical, HD     78.41 mW: memories 38.59, clock network 7.59, registers
workload               and latches 22.88, other cells 9.35
static drop            0.059% on ``VDD``, 0.049% on ``VSS``, both within the
                       block's share of 0.1%
chain definitions      eight chains of 673 (three) and 672 (five) flops on the
                       same ports, 5,379 flops in all
spare cells            120 clusters by release 3.1's rule (``spare_cells.txt``)
Liberty                ``func`` and ``capture`` at the slow and fast corners
=====================  ==========================================================

The power is 65 mA at 1.2 V, or 0.16 mA on average at each ``VDD`` feed point. The
memories draw more per access than the 512-word ones (91.8 against 68.9 pJ a read), and
the clock is release 1.0's, so the block draws about 4 mW less than release 4.0 at
142.56 MHz.

The block leaves reset as the 1280 x 800 block, with the width at 1280 and the height at
800. The firmware writes the HD size in a vertical blanking, before the first HD frame
start: ``0x00000780`` to the width register (``0x00``, 1920) and ``0x00000438`` to the
height register (``0x01``, 1080). Each applies from the next accepted frame start, and a
write during a frame pulses ``frame_error`` as in release 3.2 (Interface, "Malformed
input"). The next frame start must come at least ``5 * width + 193 + 32`` cycles after a
frame's last pixel, 9,825 cycles at 1920, and the HD frame leaves 95,233. A 1280 x 800
frame in its 1,440 by 825 timing leaves the block exactly as it leaves release 4.0, so
the chip can run either size after writing it.

Against the 1280 x 800 block of release 4.0, release 5.0 differs in its die (4.68
against 2.52 mm2), outline, pins and LEF, its memories and their clock-to-output (about
7.4 ns at the slow corner, against 6.5 ns, which the SRAM clock offset of 0.75 to 0.91
ns covers), its period (8.417 ns, not 7.014 ns), its chains (673 and 672 flops), its 120
spare clusters, and the wider width and height fields. Its ``scan_en`` tree is built
after the clock tree: 779 buffers in five levels, no sink farther than 345 um from its
driver, 2.10 ns to the latest scan flop and clock gate in ``capture`` at the slow corner
(``make OUTLINE=hd scan-enable-tree``).

Release 6.0
-----------

Release 6.0 is the HD derivative's 60 frames/s grade: release 5.0's function at 142.56
MHz, in release 5.0's die with the same pins and LEF (Specification, "HD 60 frames/s grade
(release 6.0)"). It signs off as ``dpf_hd60``, and ``make OUTLINE=hd60 views`` builds its
views in ``build/views_hd60/``. What the chip sees differ from release 5.0, by the sign-off
of ``dpf_hd60`` in the release run on commit ``9756c21`` and the views and own checks of
that build:

=====================  ==========================================================
Figure                 Release 6.0
=====================  ==========================================================
die, pins, LEF         release 5.0's (``make OUTLINE=hd60 lef-compare``: outline,
                       pins and obstructions equal)
supply pins, feeds     release 5.0's TopMetal1 straps and feed points
                       (``signoff/dpf_hd60_feeds.toml``)
clock                  142.56 MHz (7.014 ns) in operation, 50 MHz in shift and
                       capture; register insertion 2.47 to 2.89 ns (slow), 1.54
                       to 1.80 ns (typical), 1.02 to 1.19 ns (fast), about 0.95,
                       0.75 and 0.40 ns later than release 5.0's; port registers
                       within 0.175 ns of the mean at the slow corner
Liberty, at the pin    clock to output up to 4.12 ns and at least 3.14 ns at the
                       slow corner, input setup -0.57 ns and hold 1.86 ns
                       (``make OUTLINE=hd60 port-timing``)
power, typical, HD     94.51 mW: memories 46.31, clock network 8.66, registers
workload               27.45, other cells 12.08
static drop            0.061% on ``VDD``, 0.064% on ``VSS``, both within the
                       block's share of 0.1%
chain definitions      eight chains of 673 (three) and 672 (five) flops, 5,379
                       flops in all as in release 5.0; 128 spare clusters
Liberty views          ``func`` and ``capture`` at the slow and fast corners
=====================  ==========================================================

The chain at the root of the register tree puts the registers about 1 ns later behind
the ``clk`` pin than in release 5.0, and every port arc of the Liberty models moves with
it. The port budgets count from the mean register arrival (2.77 ns at the slow corner),
so the chip balances its clock to this grade's own models, not to release 5.0's, even
though the two share a LEF. The power is 79 mA at 1.2 V, 0.19 mA on average at each
``VDD`` feed point. In the 1280 x 800 mode at 142.56 MHz the grade is estimated near 93.6
mW, above release 4.0's 86.0 mW, so release 4.0 stays the block for a chip that runs only
that mode.

The firmware writes the HD size as for release 5.0, and the least vertical blanking in
cycles is release 5.0's (9,825 cycles at 1920, 95,233 in the HD frame). The ``scan_en``
tree is built after the clock tree as in release 5.0: 779 buffers in five levels, no sink
farther than 340 um from its driver, 2.08 ns to the latest scan flop in ``capture`` at the
slow corner (``make OUTLINE=hd60 scan-enable-tree``).
