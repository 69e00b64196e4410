120 frames/s grade
==================

Release 3.0 runs release 2.1's function at 7.014 ns in the compact outline
(Specification, "120 frames/s grade"). These runs took the grade from the trial to a
routed layout that meets timing. Every run used eight threads, and the layout tool's stages are
repeatable, so a run of the same scripts gives the same database. Figures are at the
slow corner unless a corner is named, and the class tables count setup endpoints below
a bound, as ``write_endpoint_classes`` in ``flow/checks.tcl`` sorts them.

Trial
-----

Release 2.1's patched RTL was synthesized for 7.014 ns with the release's script (commit
``168f997``): 27,524 cells, of which 5,346 are registers, and the synthesis estimate
missed the period by 0.04 ns on the memory read alone. It was then placed and given a
first clock tree by the compact outline's scripts, without any of the grade's settings.
For comparison, release 2.0's routed database was timed at 7.014 ns with its own
extracted wires (``build/pnr_compact/final``, release 2.0's slow SPEF and the grade's
constraints).

==========================  =========================  =========================  =========================
Class                       Release 2.0 routed         Trial, placed              Trial, first tree
==========================  =========================  =========================  =========================
SRAM read, line buffer      944, -0.337 ns             944, -0.361 ns             944, -0.360 ns
SRAM read, hole fill        175, -0.387 ns             175, -0.327 ns             175, -0.381 ns
weight stage                80, -0.376 ns              met                        met, +0.153 ns worst
line-buffer word (W1, W2)   3, -0.672 ns               met                        met
other                       26, -0.546 ns              met                        met
==========================  =========================  =========================  =========================

The placed trial had a total of -385.1 ns of setup slack, 69 gcells of overflow and
-0.635 ns of hold at the SRAM inputs. The first tree left -326.1 ns, and hold at -0.651 ns
(slow) and -0.369 ns (fast), again on the SRAM inputs. The worst path is the read of W1::

    6.783    6.783 ^ u_linebuf.u_w1.u_macro/A_DOUT[37] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.001    6.784 ^ u_linebuf.port[1].word_capture[1].captured[37]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   -0.250    6.764   clock uncertainty
   -0.341    6.423   library setup time
             -0.361   slack (VIOLATED)

Resynthesis and sizing for the shorter period closed every class but the memory read,
which no cell can shorten, so the plan clocks the SRAMs early.

SRAM clock offset
-----------------

The first version of ``flow/sram_clock.tcl`` aimed at an offset of 0.60 ns on the mean of
the capture registers. After the tree the estimate met (+0.118 ns), but on the global
routes the read of H1 missed by 0.150 ns, 49 endpoints in all: its A_CLK arrived at
1.496 ns and the capture register ``h1_capture[42]`` at 1.630 ns, 0.23 ns before the
mean, since hole fill's capture registers hang on the main tree and spread by 0.3 ns.
The aim was moved to the earliest capture register and to 0.70 ns. The walk up the
tree first kept the nearer of the last two nets, which left C 0.66 ns ahead. It now stops
at the first net at or above the aim, so no SRAM is clocked short of the plan.

==========================  ======================  ===========  ===========  ===========
SRAM                        Tree net                Earliest     A_CLK        Offset
                                                    capture
==========================  ======================  ===========  ===========  ===========
``u_linebuf.u_w0``          ``clknet_3_0_0_clk``    1.871 ns     1.016 ns     0.855 ns
``u_linebuf.u_w1``          ``clknet_3_0_0_clk``    1.876 ns     1.017 ns     0.859 ns
``u_linebuf.u_w2``          ``clknet_3_2__f_clk``   1.860 ns     1.088 ns     0.772 ns
``u_linebuf.u_w3``          ``clknet_3_2__f_clk``   1.866 ns     1.089 ns     0.777 ns
``u_linebuf.u_w4``          ``clknet_4_3__f_clk``   1.837 ns     1.094 ns     0.743 ns
``u_holefill.u_h0``         ``clknet_leaf_4_clk``   1.791 ns     1.036 ns     0.755 ns
``u_holefill.u_h1``         ``clknet_leaf_0_clk``   1.808 ns     0.898 ns     0.910 ns
``u_holefill.u_c``          ``clknet_2_0__f_clk``   1.790 ns     0.865 ns     0.925 ns
==========================  ======================  ===========  ===========  ===========

These are the clock-tree stage's figures on placement estimates
(``reports/sram_clock.rpt``, planned 0.70 ns). The routed figures at every corner are
those of ``make clock-tree`` (``runs/signoff.rst``).

SRAM inputs across the macros
-----------------------------

With the offset, hold at the SRAM inputs is met almost without delay cells, and the
delay cells of release 2.0 had also been the local drivers of the inputs. The next run
met setup at global route (+0.280 ns) but failed the slew limit of W2's ``A_DIN[27]``
(0.71 ns against the macro's 0.38 ns): the word from W1 to W2 was launched from channel A
by a ``sg13g2_buf_16`` at (315, 433) um and crossed both macros to the pin at (317, 841)
um, 0.314 pF of wire where no cell can stand.

A first fix held the registers that drive an SRAM's inputs in a 40 um strip along its
pin edge, as placement regions. That moved the crossing in front of the launch
registers, where the slew limit is 2.51 ns, but the select logic of the words then
drove the crossing. Setup before repair at global route fell to -1.207 ns, repair left
-0.113 ns on three ``launch_word`` bits of W2, and overflow rose to 93 gcells. It was
dropped.

The fix that stands (``sram_input_reach`` in ``flow/outline_120fps.tcl``) gives every
SRAM input whose driver is more than 150 um away a ``sg13g2_buf_4`` in the channel at
the pin, held by ``set_dont_touch``. It buffered 112 inputs in that run (105 in the kept
layout, whose pins and placement differ), and global route then met setup (+0.271 ns)
with 7 gcells of overflow. The slew repair at global route keeps a
fifth of each limit in hand (``grt_slew_margin``), since two nets over the macros had
come within 0.15 ns of their limit on the detailed routes.

Routing and the routed ECO stage
--------------------------------

The router's stage ended on the layout tool's end checks, which failed it on one setup endpoint
(-0.194 ns) and six slews that the routed ECO stage after it repairs. That stage now ends
on placement, routing and antenna checks, and slack and limits are judged after the ECO
stage (``tools/route_stage.tcl``). The released layouts met both anyway.

The first complete layout passed every sign-off check that had finished but
``frozen``, which found 68 pins moved: the pin placer had placed the new netlist's pins
by its own connections. The grade's floorplan now takes every pin from release 2.0's
floorplan DEF, layer, place and size. With the pins moved back, the weight stage came
out at +0.007 ns after the routed ECO stage.

The grade's settings for the repair stage (0.15 ns of setup margin) and for the routed
ECO stage (0.05 ns) had had no effect: ``flow/settings.tcl`` read the layout's own file
before its common settings, which then overwrote them. It now reads the layout's file
last. The released layouts still rebuild byte for byte (release 1.0 ``f94dbc85...``,
release 2.0 ``b26024d5...``, release 2.1 ``342698af...``, each checked in a separate
build folder).

==============================  ==========  ==========  ==========  ==========  ========
Run                             GRT setup   Routed      Hold fast   Overflow    Result
                                            setup
==============================  ==========  ==========  ==========  ==========  ========
offset 0.60 ns on the mean      -0.150      not run     +0.100      5           failed
offset 0.70 ns, earliest        +0.280      not run     +0.003      1           slew at
                                                                                A_DIN
launch registers in strips      -0.113      not run     +0.028      93          dropped
pin-edge buffers                +0.271      +0.104      +0.059      7           pins
                                                                                moved
release 2.0's pins              not kept    +0.007      +0.051      not kept    thin
margins read, never short       +0.326      +0.073      +0.054      3           kept
==============================  ==========  ==========  ==========  ==========  ========

Path classes of the kept layout on its extracted wires (``final.odb`` and
``final_slow.spef``, bound 1.2 ns):

==========================  =====  ==========  ===================================================
Class                       Count  Worst       Worst endpoint
==========================  =====  ==========  ===================================================
weight stage                144    +0.073 ns   ``u_jbf.lane_row[3].lane_column[5].lane.u_tap.weight[2]``
other, line buffer          41     +0.256 ns   ``u_linebuf.filtered_line[135]``
SRAM read, hole fill        175    +0.343 ns   ``u_holefill.h0_capture[25]``
SRAM read, line buffer      944    +0.344 ns   ``u_linebuf.port[4].word_capture[1].captured[38]``
other, filter               146    +0.457 ns   ``u_jbf.weight_total[9]``
other, hole fill            20     +0.709 ns   ``u_holefill.fill_stage[13]``
line-buffer word            4      +1.075 ns   ``u_linebuf.port[2].launch_word[39]``
SRAM input                  1      +1.164 ns   ``u_holefill.u_c.u_macro/A_MEN``
==========================  =====  ==========  ===================================================

The weight stage is now the binding class, in one cycle as the specification requires,
and no multicycle path or second stage was used. The SRAM inputs kept over 1.1 ns of
setup after the offset, so the plan's upper band of 1.0 ns is not close.

Not checked here
----------------

The figures above come from the flow's own timing. The sign-off command's figures for
the kept layout, the own checks and the hand-off views are in ``runs/signoff.rst``. No
layout was built at an offset other than 0.60 and 0.70 ns.
