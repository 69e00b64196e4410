Final timing reports
====================

Excerpts of the timing reports of the release run (``make signoff`` on the release
commit, ``runs/signoff.rst``). The reports are written by ``make views`` into
``build/views/reports/`` from the routed database with its extraction, one corner and
mode a session, with 5% derates and the constraints of ``constraints/``. The sign-off
command times the same layout with its own extraction, and its slacks lie within a few
picoseconds of these (setup 1.048 against 1.051 ns, hold 0.080 against 0.079 ns).

============================  =====================================  =========
Path                          Report                                 Slack
============================  =====================================  =========
worst setup, ``func``, slow   ``func_slow_setup.rpt``, group clk     +1.051 ns
SRAM read                     ``func_slow_sram_read.rpt``            +1.051 ns
worst hold, ``func``, fast    ``func_fast_hold.rpt``, group clk      +0.079 ns
worst path, ``shift``, slow   ``shift_slow_setup.rpt``               +8.047 ns
weight stage, slow            ``build/checks/weight_stage/``         +1.153 ns
                              ``weight_stage_path.rpt``
============================  =====================================  =========

The worst setup path of the functional mode is an SRAM read, so the first two rows are
one path. The setup reports list the asynchronous group (the reset synchronizer's
release, recovery slack +2.437 ns) ahead of the clock group.

Worst setup and SRAM read, ``func``, slow
-----------------------------------------

The read of H0 takes 6.76 ns from its clock to ``A_DOUT`` at the slow corner, and its
data goes straight into a capture flop beside the macro::

    Startpoint: u_holefill.u_h0.u_macro
    Endpoint: u_holefill.h0_capture[46]$_DFF_PP0_
        0.000    0.000   clock clk (rise edge)
        1.752    1.752   clock network delay (propagated)
        0.000    1.752 ^ u_holefill.u_h0.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        6.764    8.516 ^ u_holefill.u_h0.u_macro/A_DOUT[46] (RM_IHPSG13_1P_512x64_c2_bm_bist)
        0.000    8.516 ^ u_holefill.h0_capture[46]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
        8.417    8.417   clock clk (rise edge)
        1.633   10.050   clock network delay (propagated)
       -0.250    9.800   clock uncertainty
        0.090    9.891   clock reconvergence pessimism
       -0.324    9.567   library setup time
                 9.567   data required time
                -8.516   data arrival time
                 1.051   slack (MET)

Worst hold, ``func``, fast
--------------------------

The SRAM's data input needs 0.385 ns of hold at the fast corner, met through a delay
cell that the flow placed for it::

    Startpoint: u_linebuf.port[4].launch_word[0]$_DFF_PP0_
    Endpoint: u_linebuf.u_w4.u_macro
        0.734    0.734   clock network delay (propagated)
        0.154    0.888 ^ u_linebuf.port[4].launch_word[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
        0.056    0.943 ^ rebuffer3973/X (sg13g2_buf_1)
        0.240    1.184 ^ hold8053/X (sg13g2_dlygate4sd3_1)
        0.000    1.184 ^ u_linebuf.u_w4.u_macro/A_DIN[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
        0.720    0.720   clock network delay (propagated)
        0.050    0.770   clock uncertainty
       -0.050    0.720   clock reconvergence pessimism
        0.385    1.105   library hold time
                 1.105   data required time
                -1.184   data arrival time
                 0.079   slack (MET)

Worst path, ``shift``, slow
---------------------------

A lockup latch opens on the falling edge and passes the last flop of one clock-gate
branch to the first of the next, half a shift period later::

    Startpoint: scan_lockup_5_39 (negative level-sensitive latch clocked by clk)
    Endpoint: u_config.table_word[1].shadow_word[19]$_DFF_PP1_
       10.000   10.000   clock clk (fall edge)
        1.733   11.733   clock network delay (propagated)
        1.013   12.746 ^ scan_lockup_5_39/Q (sg13g2_dllrq_1)
        0.045   12.791 ^ u_config.table_word[1].shadow_word[19]$_DFF_PP1_/SCD (sg13g2_sdfrbpq_1)
       20.000   20.000   clock clk (rise edge)
        1.622   21.622   clock network delay (propagated)
       -0.250   21.372   clock uncertainty
        0.016   21.388   clock reconvergence pessimism
       -0.551   20.837   library setup time
                20.837   data required time
               -12.791   data arrival time
                 8.047   slack (MET)

Weight stage, slow
------------------

The weight stage runs from the centre guide in the window, through the guide
difference, the bin index, the table read and the confidence shift, to a tap weight,
in 6.55 ns from the window register's clock pin through 29 cells, most of them left out
here (``make weight-stage``, ``weight_stage_path.rpt``)::

    Startpoint: u_jbf.window_row[2].window_column[3].guide_held.held_guide[0]$_DFF_PP0_
    Endpoint: u_jbf.lane_row[1].lane_column[2].lane.u_tap.weight[2]$_DFF_PP0_
        1.720 ^ u_jbf.window_row[2].window_column[3].guide_held.held_guide[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
        2.139 v u_jbf.window_row[2].window_column[3].guide_held.held_guide[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
        2.457 ^ rebuffer3728/X (sg13g2_buf_2)
        4.305 ^ u_jbf.lane_row[1].lane_column[2].lane.u_tap._0795_/Y (sg13g2_a21oi_1)
        6.970 ^ u_jbf.lane_row[1].lane_column[2].lane.u_tap._0876_/Y (sg13g2_nor2_1)
        8.267 ^ u_jbf.lane_row[1].lane_column[2].lane.u_tap.weight[2]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
        8.417   clock clk (rise edge)
       10.080 ^ u_jbf.lane_row[1].lane_column[2].lane.u_tap.weight[2]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
        9.830   clock uncertainty
        9.847   clock reconvergence pessimism
        9.421   library setup time
        1.153   slack (MET)

The check found 4,320 pairs of a window register (610 in all) and a weight register
(144) that logic joins, and every one is timed as a one-cycle setup check on ``clk``.

Release 3.0
-----------

The grade's reports, from ``make OUTLINE=120fps views`` on the same layout as its
sign-off run (``build/views_120fps/reports/``, constraints at 7.014 ns). Here the flow's
extraction is the more pessimistic: the sign-off command gave the same weight-stage path
+0.117 ns and the worst fast hold +0.077 ns.

============================  =====================================  =========
Path                          Report                                 Slack
============================  =====================================  =========
worst setup, ``func``, slow   ``func_slow_setup.rpt``, group clk     +0.073 ns
(weight stage)
SRAM read (H0)                ``func_slow_sram_read.rpt``            +0.343 ns
worst hold, ``func``, fast    ``func_fast_hold.rpt``, group clk      +0.065 ns
worst path, ``shift``, slow   ``shift_slow_setup.rpt``               +8.028 ns
weight stage, slow            ``build/checks_120fps/weight_stage/``  +0.073 ns
                              ``weight_stage_path.rpt``
============================  =====================================  =========

The read of H0 starts 0.59 ns before its capture register's clock, which is what
leaves it positive at the shorter period::

    0.930    0.930   clock network delay (propagated)
    0.000    0.930 ^ u_holefill.u_h0.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
    6.764    7.694 ^ u_holefill.u_h0.u_macro/A_DOUT[25] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.000    7.694 ^ u_holefill.h0_capture[25]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
    7.014    7.014   clock clk (rise edge)
    1.519    8.533   clock network delay (propagated)
   -0.250    8.283   clock uncertainty
    0.074    8.357   clock reconvergence pessimism
   -0.320    8.037   library setup time
             0.343   slack (MET)

Release 3.2
-----------

Release 3.2's reports, from ``make OUTLINE=metal views`` on the kept layout
(``build/views_metal/reports/``), give every figure of the table of release 3.1 below
to the picosecond: worst setup in ``func`` at the slow corner +0.066 ns, worst hold in
``func`` at the fast corner +0.076 ns, the SRAM read +0.311 ns, ``shift`` +8.066 ns,
``capture`` +3.996 ns, and ``scan_en``'s hold +0.589 ns (+0.951 ns at the clock gates).
The changed paths are far from these. Their worst setup, through the multiplexer into
the error register at the slow corner in ``func`` (``make OUTLINE=metal
changed-paths``)::

    func     slow  metal_error_next                    0.566    0.991
    func     slow  u_frame._199_                       0.566    1.251
    func     fast  _0648_                               4.91    0.217
    capture  slow  metal_error_next                   13.552     0.99

The columns are the mode, the corner, the net, and the worst setup and hold slack (ns)
of the paths through it.

Release 3.1
-----------

Release 3.1's reports, from ``make OUTLINE=spares views`` on the same layout as its
sign-off run (``build/views_spares/reports/``). The sign-off command gave the weight
stage +0.117 ns and the worst fast hold +0.070 ns.

================================  ======================================  =========
Path                              Report                                  Slack
================================  ======================================  =========
worst setup, ``func``, slow       ``func_slow.rpt``                       +0.066 ns
SRAM read (C)                     ``func_slow_sram_read.rpt``             +0.311 ns
worst hold, ``func``, fast        ``func_fast.rpt``                       +0.076 ns
worst path, ``shift``, slow       ``shift_slow.rpt``                      +8.066 ns
worst setup, ``capture``, slow    ``capture_slow.rpt``                    +3.996 ns
``scan_en`` hold, fast            ``capture_fast_scan_en.rpt``            +0.589 ns
``scan_en`` to a clock gate,      ``capture_fast_scan_en_gates.rpt``      +0.951 ns
hold, fast
weight stage, slow                ``build/checks_spares/weight_stage/``   +0.067 ns
                                  ``weight_stage_path.rpt``
================================  ======================================  =========

The capture mode's worst setup is ``scan_en``'s fall into the line buffer's stage clock
gate, with the 8.0 ns of the chip's test tree outside the block and the delay cell
that repair put at the root of the ``scan_en`` tree::

    1.812    1.812   clock network delay (propagated)
    8.000    9.812 ^ input external delay
    0.005    9.817 ^ scan_en (in)
    1.176   10.993 ^ scan_enable_buffer_4_0/X (sg13g2_dlygate4sd2_1)
    0.012   15.959 ^ u_linebuf.u_stage_gate.u_cell/SCE (sg13g2_slgcp_1)
    0.537   20.537   clock network delay (propagated)
   -0.250   20.287   clock uncertainty
   -0.332   19.955   library setup time
             3.996   slack (MET)
