Sign-off
========

Release 5.0 run
---------------

``make signoff`` ran from an empty build folder on commit ``ec6c1b7``, in a clean clone.
It synthesized the released RTL and the patched copies of releases 2.1, 3.2, 4.0 and
5.0, built each of the eight layouts to its views in turn, and then ran the sign-off
command, the block's own checks and the port timing of each in three lanes side by side
(``dpf_hd`` then ``dpf``; ``dpf_eco``, ``dpf_power`` then ``dpf_compact``;
``dpf_120fps``, ``dpf_spares`` then ``dpf_metal``). It took 160 minutes and no step
failed::

    SIGNOFF PASS dpf: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dpf_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dpf_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpf_120fps: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpf_spares: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpf_metal: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpf_power: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpf_hd: 31 passed; not applicable: frozen, rebuilt, levels

Every ``record`` check passed (16 of 16 each, 17 of 17 for ``dpf_hd``). The seven
released ``final.def`` came out byte for byte as released: release 1.0 ``f94dbc85...``,
release 2.0 ``b26024d5...``, release 2.1 ``342698af...``, release 3.0 ``0607c2fc...``,
release 3.1 ``390c7d42...``, release 3.2 ``1487b05d...`` and release 4.0
``5e8b3085...``. Release 5.0's was ``46ee34f0...``, the layout of its ``--record`` run
above, with the same figures (setup +0.83721 ns, hold +0.071135 ns, 105.68 and 108.05
Mpixel/s, 78.411 mW) and all 40 of its faults caught. Every own check passed on all eight
layouts, and so did the port timing of each. On release 5.0's they were ``xcheck-rtl``,
``xcheck-netlist``, ``scan-shift``, ``clock-tree``, ``outline``, ``topmetal2``,
``weight-stage`` (+0.942 ns), ``feeds-check``, ``equiv-final`` (test_mode 0 and 1
equal), ``spare-check`` with its bad input, ``clock-tree-case`` (the copy with an SRAM
clock behind a gate rejected), ``scan-enable-tree`` (no sink over 500 um) and
``scan-enable-far-case`` (release 4.0's layout rejected with 17 far sinks).

The release bars then ran on that build (``signoff run signoff/dpf_hd.toml --release
--out build/signoff_release_hd``), beside the last two lanes::

    SIGNOFF PASS dpf_hd: 31 passed; not applicable: frozen, rebuilt, levels

It passed in 35 minutes with nothing open and the same figures. As for the earlier
releases, its DRC left out the kit's extra rules, which it runs only for a release under
10,000 cells, and the density rules.

HD derivative (release 5.0)
---------------------------

``signoff run signoff/dpf_hd.toml --record`` ran on the layout of commit ``1ed3d36``
(``make OUTLINE=hd gds views``, ``final.def`` of the netlist of commit ``92b2dbf``), in
49 minutes, and wrote the 15 figures of ``dpf_hd`` to ``runs/signoff.csv``::

    SIGNOFF FAIL dpf_hd (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record
    ERROR faults       37 of 40 items passed, 482 s
            error dr1_no_flush_tail: the fault's build failed, which is no catch ...
            error dr2_one_word_forwarded: the fault's build failed, which is no catch ...
            error dr3_load_after_flush: the fault's build failed, which is no catch ...

The three review faults DR1 to DR3 are planted in the released sources and copied
through every patch, and ``eco/hd/rtl.patch`` no longer applies on top of them, since it
changes the same lines of ``dpf_frame.v``, ``dpf_holefill.v`` and ``dpf.v``. They are
now planted in release 5.0's copies after ``make hd-sources``, with the derivative's
widths (``tests/faults/hd_dr1_no_flush_tail.patch`` and the two beside it), as release
4.0's own faults are. Every other check passed, with these lines of its report::

    PASS  bench        15 of 15 items passed
            note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        51 of 51 items passed
    PASS  power        3 of 3 items passed
            78.41 mW on the run test=hd_workload, mode func, corner typ_1p20V_25C
    PASS  ir           2 of 2 items passed
            drop/VDD 0.058833 % (at most 3), drop/VSS 0.049 % (at most 3)
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    figures: bench_mpixels_per_s=105.68 bench_hd_mpixels_per_s=108.05 die_area_um2=4.6839e+06
        power_mw=78.411 period_ns=8.417 setup_slack_ns=0.83721 hold_slack_ns=0.071135

The setup figure is the H0 read into its capture register at the slow corner, the hold
figure H1's input ``A_DIN[0]`` at the fast corner, and capture's setup +8.238 ns from
``scan_en`` to a clock gate. ``signoff run signoff/dpf_hd.toml --only faults`` then ran
with the three faults moved:

::

    PASS  faults       40 of 40 items passed, 483 s

The whole configuration signs off in the release run, which rebuilds it from an empty
build folder.

Release 4.0 run
---------------

``make signoff`` ran from an empty build folder on commit ``bd4e66d``, in a clean clone.
It synthesized the released RTL and the patched copies of releases 2.1, 3.2 and 4.0,
built each of the seven layouts to its views in turn, and then ran the sign-off command,
the block's own checks and the port timing of each in three lanes side by side (``dpf``,
``dpf_eco`` then ``dpf_power``; ``dpf_compact`` then ``dpf_120fps``; ``dpf_spares`` then
``dpf_metal``). It took 121 minutes and no step failed::

    SIGNOFF PASS dpf: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dpf_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dpf_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpf_120fps: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpf_spares: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpf_metal: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpf_power: 32 passed; not applicable: rebuilt, levels

Every ``record`` check passed (16 of 16 each). The six released ``final.def`` came out
byte for byte as released: release 1.0 ``f94dbc85...``, release 2.0 ``b26024d5...``,
release 2.1 ``342698af...``, release 3.0 ``0607c2fc...``, release 3.1 ``390c7d42...`` and
release 3.2 ``1487b05d...``. Release 4.0's was ``5e8b3085...``, the layout of its
``--record`` run below, with the same figures (setup +0.162612 ns, hold +0.090667 ns,
126.82 Mpixel/s, 82.649 mW) and all 16 of its faults caught. Every own check passed on
all seven layouts, and so did the port timing of each. On release 4.0's they were
``xcheck-rtl``, ``xcheck-netlist``, ``scan-shift``, ``clock-tree``, ``outline``,
``topmetal2``, ``weight-stage`` (+0.116 ns), ``feeds-check``, ``equiv-final`` (test_mode 0
and 1 equal), ``lef-compare`` (outline, pins and obstructions equal to release 3.1's
LEF), ``spare-check`` with its bad input and ``clock-tree-case`` (the copy with an SRAM
clock behind a gate rejected). The views of release 4.0 hold its power report by group
and unit (``power.txt``, 82.649 mW over 91,194 instances) and the scan enable trees of
releases 3.1, 3.2 and 4.0 their reports (``runs/power.rst``).

The release bars then ran on that build (``signoff run signoff/dpf_power.toml --release
--out build/signoff_release_power``)::

    SIGNOFF PASS dpf_power: 32 passed; not applicable: rebuilt, levels

It passed in 13 minutes with nothing open and the same figures. As for the earlier
releases, its DRC left out the kit's extra rules, which it runs only for a release under
10,000 cells, and the density rules.

Power release (release 4.0)
---------------------------

``signoff run signoff/dpf_power.toml`` first ran on the layout of commit ``0eea67d``.
Every check passed but ``design``, whose bench listed 15 runs against the grade's 12
(the ring's directed cases, since moved to a bench target of their own, ``make
bench-power``), and ``record``, since ``runs/signoff.csv`` had no row for ``dpf_power``.
The run with ``--record`` was then made on the layout of commit ``d291a4e`` (``make
signoff`` in a clean clone, ``final.def`` ``5e8b3085...``; the layout scripts are those
of ``0eea67d`` and the figures are the same), in 39 minutes, and wrote the 14 figures of
``dpf_power``::

    SIGNOFF PASS dpf_power: 31 passed; not applicable: rebuilt, levels, record

Lines of its ``report.json``::

    setup/func/slow_1p08V_125C       0.16261 ns, u_jbf.window_row[2].window_column[3].guide_held.held_guide[1]$_DFF_PP0_/Q to u_jbf.lane_row[3].lane_column[4].lane.u_tap.weight[3]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C        0.090669 ns, u_holefill.h1_address26[4]$_DFF_PP0_/Q to u_holefill.u_h1.u_macro/A_ADDR[4]
    output_setup/func/slow           1.091 ns, u_output.frame_error$_DFF_PP0_/Q to frame_error
    output_hold/func/fast            0.19741 ns, u_input.s_axis_tready$_DFF_PP0_/Q to s_axis_tready
    setup/shift/slow_1p08V_125C      8.1118 ns, scan_lockup_1_16/Q to u_config.table_word[5].shadow_word[7]$_DFF_PP1_/SCD
    setup/capture/slow_1p08V_125C    8.0361 ns, scan_en to u_linebuf.u_stage_gate.u_cell/SCE
    hold/capture/fast_1p32V_m40C     0.090667 ns, u_holefill.h1_address26[4]$_DFF_PP0_/Q to u_holefill.u_h1.u_macro/A_ADDR[4]
    port_skew/func/slow/clk          0.22428 ns (at most 0.5), mean 1.83; 0 of 73 port registers over
    slew/func/typ                    100.18 ps (at most 150), 0 of 5491 pins over
    drop/VDD                         0.064667 % (at most 3), 0.776 mV
    drop/VSS                         0.1185 % (at most 3), 1.42 mV
    power                            82.65 mW on the run test=workload, mode func, corner typ_1p20V_25C; 100 % of 125359 pins annotated
    goals                            power_mw 82.649 (at most 86), bench_mpixels_per_s 126.82 (at least 122.88),
                                     die_area_um2 2.524e+06 (at most 2.56e+06)
    frozen                           ports, pins, pin_order, outline: 0 changes each
    faults                           16 of 16 items passed (the two access faults: 'the command exited with 2 and printed ACCESS-FAIL')
    mutants                          28 of 30 caught over all modules, 20 of 20 in control logic
    coverage                         569 of 569 lines, 236 of 236 branches
    lvs                              compared 91194 instances, 35591 nets and 79 ports

The two mutant survivors are release 3.2's (``held_class`` and ``phase23`` never reset;
``runs/mutants.rst``). The power breakdown of this run by unit and class is in
``runs/power.rst``.

Release 3.2 run
---------------

``make signoff`` ran from an empty build folder on commit ``00cd395``, in a clean clone.
It synthesized the released RTL and the patched copies of releases 2.1 and 3.2, built
each of the six layouts to its views in turn (release 2.1 on release 2.0's database and
release 3.2 on release 3.1's), and then ran the sign-off command, the block's own checks
and the port timing of each in three lanes side by side (``dpf`` then ``dpf_eco``,
``dpf_compact`` then ``dpf_120fps``, ``dpf_spares`` then ``dpf_metal``). It took 89
minutes and no step failed::

    SIGNOFF PASS dpf: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dpf_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dpf_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpf_120fps: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpf_spares: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpf_metal: 32 passed; not applicable: rebuilt, levels

Every ``record`` check passed (16 of 16 each). The five released ``final.def`` came out
byte for byte as released: release 1.0 ``f94dbc85...``, release 2.0 ``b26024d5...``,
release 2.1 ``342698af...``, release 3.0 ``0607c2fc...`` and release 3.1
``390c7d42...``. Release 3.2's was ``1487b05d...``, the layout of its ``--record`` run
below, with the same figures (setup +0.117471 ns, hold +0.069735 ns, 126.82 Mpixel/s,
94.77 mW, nine nets rerouted). Every own check passed on all six layouts, among them
``eco-wires`` on release 2.1's, ``lef-compare`` on releases 3.0 to 3.2, the spare checks
on releases 3.1 and 3.2, and the capture test, the mask compare and their bad inputs on
release 3.2's, and so did the port timing of each.

The release bars then ran on that build (``signoff run signoff/dpf_metal.toml --release
--out build/signoff_release_metal``)::

    SIGNOFF PASS dpf_metal: 32 passed; not applicable: rebuilt, levels

It passed in 11 minutes with nothing open and the same figures. As for the earlier
releases, its DRC left out the kit's extra rules, which it runs only for a release under
10,000 cells, and the density rules.

The first such run, on commit ``9b3595e``, was stopped after its first lane outputs:
``dpf`` and ``dpf_compact`` passed, but ``dpf_spares`` failed its ``faults`` check (1 of
6), because the five review faults, rebuilt by ``make eco-sources`` in the sign-off
command's copies, were not planted: the lane's ``PREBUILT`` reached the fault builds, so
they took the copies' old stamps as they were (``make[2]: Nothing to be done for
'eco-sources'``). Commit ``00cd395`` runs the sign-off command without it, a faults run
of ``dpf_spares`` then caught all six, and the run above followed.

Release 3.1 run
---------------

``make signoff`` ran from an empty build folder on commit ``cb2d7a4``, in a clean clone.
It synthesized the released RTL, release 2.1's patched copies and the same copies for
7.014 ns, ran the flow of each layout to its routed database and GDS, applied the ECO
to the compact database, and for each of the five layouts ran the sign-off command, the
hand-off views, the block's own checks and the port timing. It took 147 minutes and no
step failed::

    SIGNOFF PASS dpf: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dpf_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dpf_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpf_120fps: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpf_spares: 32 passed; not applicable: rebuilt, levels

Every ``record`` check passed (16 of 16 each). The four released ``final.def`` came out
byte for byte as released: release 1.0 ``f94dbc85...``, release 2.0 ``b26024d5...``,
release 2.1 ``342698af...`` and release 3.0 ``0607c2fc...``. Release 3.1's was
``390c7d42...``, the layout of its ``--record`` run below, with the same figures (setup
+0.11747 ns, hold +0.069803 ns, 126.82 Mpixel/s, 94.77 mW). Every own check passed on
all five layouts, ``eco-wires`` on release 2.1's, ``lef-compare`` on release 3.0's and
3.1's, and ``spare-check`` and ``spare-check-case`` on release 3.1's, and so did the
port timing of each.

The release bars then ran on that build (``signoff run signoff/dpf_spares.toml
--release --out build/signoff_release_spares``)::

    SIGNOFF PASS dpf_spares: 32 passed; not applicable: rebuilt, levels

It passed in 12 minutes with nothing open and the same figures. As for the earlier
releases, its DRC left out the kit's extra rules, which it runs only for a release under
10,000 cells, and the density rules.

Release 3.0 run
---------------

``make signoff`` ran from an empty build folder on commit ``b709df4``, in a clean clone.
It synthesized the released RTL, release 2.1's patched copies and the same copies for
7.014 ns, ran the flow of each layout to its routed database and GDS, applied the ECO
to the compact database, and for each of the four layouts ran the sign-off command,
the hand-off views, the block's own checks and the port timing. It took 106 minutes and
no step failed::

    SIGNOFF PASS dpf: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dpf_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dpf_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpf_120fps: 32 passed; not applicable: rebuilt, levels

Every ``record`` check passed (16 of 16 each). The three released ``final.def`` came out
byte for byte as released: release 1.0 ``f94dbc85...``, release 2.0 ``b26024d5...`` and
release 2.1 ``342698af...``. The grade's was ``0607c2fc...``, the layout of the
``--record`` run below, with the same figures (setup +0.1169 ns, hold +0.077327 ns,
126.82 Mpixel/s, 94.19 mW, drop 0.080%). Every own check passed on all four layouts,
``eco-wires`` on release 2.1's and ``lef-compare`` on the grade's, and so did the port
timing of each. The grade's SRAM offsets at the slow corner were again 0.748 to
0.920 ns, and its weight stage +0.073 ns by the own check.

The release bars then ran on that build (``signoff run signoff/dpf_120fps.toml --release
--out build/signoff_release_120fps``)::

    SIGNOFF PASS dpf_120fps: 32 passed; not applicable: rebuilt, levels

It passed in 12 minutes with nothing open and the same figures. As for the earlier
releases, its DRC left out the kit's extra rules, which it runs only for a release under
10,000 cells, and the density rules.

Metal-only ECO (release 3.2)
----------------------------

``signoff run signoff/dpf_metal.toml`` first ran on release 3.2's first layout, whose
change read ``in_valid`` and ``in_user[1]`` through a NAND and changed nine masks
(``runs/metal_eco.rst``). Every check passed but ``record``, since ``runs/signoff.csv``
had no row for ``dpf_metal`` yet. After the review the layout was made again, and on
the kept layout (the mapping of commit ``1592043``, read back from DEF; the scripts of
commit ``30e07b4`` give the same ``final.def`` and GDS) the run was made with
``--record`` (27 minutes, most of them in the kit's DRC deck), which wrote the 14
figures of ``dpf_metal``::

    SIGNOFF PASS dpf_metal: 31 passed; not applicable: rebuilt, levels, record

Lines of its ``report.json``::

    setup/func/slow_1p08V_125C       0.11747 ns, u_jbf.window_row[2].window_column[3].guide_held.held_guide[0]$_DFF_PP0_/Q to u_jbf.lane_row[1].lane_column[2].lane.u_tap.weight[3]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C        0.069735 ns, scan_in[0] to u_config.shadow_width[7]$_DFF_PP1_/SCD
    output_setup/func/slow           1.0104 ns, u_output.frame_error$_DFF_PP0_/Q to frame_error
    output_hold/func/fast            0.1572 ns, u_output.m_axis_tdata[7]$_DFF_PP0_/Q to m_axis_tdata[7]
    setup/shift/slow_1p08V_125C      8.0676 ns
    setup/capture/slow_1p08V_125C    3.94 ns, scan_en to u_linebuf.u_stage_gate.u_cell/SCE
    hold/capture/fast_1p32V_m40C     0.069735 ns, scan_in[0] to u_config.shadow_width[7]$_DFF_PP1_/SCD
    port_skew/func/slow/clk          0.12897 ns (at most 0.5), mean 1.757; 0 of 73 port registers over
    slew/func/typ                    54.667 ps (at most 150)
    drop/VDD                         0.063583 % (at most 3), 0.763 mV
    drop/VSS                         0.089 % (at most 3), 1.07 mV
    frozen                           base_layers, clock_tree, ports, pins, pin_order, outline: 0 changes each
    goals                            cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0 each),
                                     nets_rerouted 9 (at most 9), setup 0.11747 (at least 0.107), hold 0.069735 (at least 0.06),
                                     bench_mpixels_per_s 126.82 (at least 122.88), die_area_um2 2.524e+06 (at most 2.56e+06)
    faults                           10 of 10 items passed
    mutants                          28 of 30 caught over all modules, 20 of 20 in control logic
    lvs                              compared 90895 instances, 35550 nets and 79 ports

Power was 94.77 mW at the typical corner, as for release 3.1, with the same 34,926 placed
cells. The own checks on the kept layout are listed in ``runs/metal_eco.rst``; every
one passed.

Spare cells and scan capture (release 3.1)
------------------------------------------

``signoff run signoff/dpf_spares.toml`` first ran on release 3.1's first layout (the
scripts of commit ``dcd7930``). Every check passed but ``record``, since
``runs/signoff.csv`` had no row for ``dpf_spares`` yet, but two own checks failed on
that layout (``runs/spares.rst``), and the layout was built again. On the kept layout
(the scripts of commit ``774df39``) the run was made with ``--record`` (22 minutes,
most of them in the kit's DRC deck), which wrote the 14 figures of ``dpf_spares``::

    SIGNOFF PASS dpf_spares: 31 passed; not applicable: rebuilt, levels, record

Lines of its ``report.json``::

    setup/func/slow_1p08V_125C       0.11747 ns, u_jbf.window_row[2].window_column[3].guide_held.held_guide[0]$_DFF_PP0_/Q to u_jbf.lane_row[1].lane_column[2].lane.u_tap.weight[3]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C        0.069803 ns, scan_in[0] to u_config.shadow_width[7]$_DFF_PP1_/SCD
    output_setup/func/slow           1.0114 ns, u_output.frame_error$_DFF_PP0_/Q to frame_error
    output_hold/func/fast            0.1572 ns, u_output.m_axis_tdata[7]$_DFF_PP0_/Q to m_axis_tdata[7]
    setup/shift/slow_1p08V_125C      8.0676 ns
    setup/capture/slow_1p08V_125C    3.9401 ns, scan_en to u_linebuf.u_stage_gate.u_cell/SCE
    hold/capture/fast_1p32V_m40C     0.069803 ns, scan_in[0] to u_config.shadow_width[7]$_DFF_PP1_/SCD
    port_skew/func/slow/clk          0.12896 ns (at most 0.5), mean 1.757; 0 of 73 port registers over
    port_skew/capture/slow/clk       0.13867 ns (at most 0.6), mean 1.757; 0 of 5346 port registers over
    slew/func/typ                    54.667 ps (at most 150)
    drop/VDD                         0.063583 % (at most 3), 0.763 mV
    drop/VSS                         0.089 % (at most 3), 1.07 mV
    frozen                           4 of 4 items passed: ports, pins, pin_order, outline
    goals                            bench_mpixels_per_s 126.82 (at least 122.88), die_area_um2 2.524e+06 (at most 2.56e+06)
    faults                           6 of 6 items passed

Power was 94.77 mW at the typical corner (release 3.0: 94.19 mW), with 34,926 placed
cells (33,633). The own checks on the same build::

    xcheck-rtl       XCHECK PASS
    xcheck-netlist   XCHECK PASS
    scan-shift       SCAN PASS
    clock-tree       slew       8053 pins   worst 88.1 ps at u_holefill.u_h0.u_macro_clock7057/A, 0 over the limit
    outline          outline unchanged and floorplan targets met on the final layout
    topmetal2        TopMetal2 clear
    weight-stage     WEIGHT PASS: 4320 pairs of one cycle, worst slack 0.067 ns
    feeds-check      feeds: signoff/dpf_spares_feeds.toml matches the layout (VDD 208, VSS 208)
    equiv-final      routed netlist against the RTL: test_mode 0 equal, test_mode 1 equal
    lef-compare      outline, pins and obstructions equal to build/views_compact/dpf.lef
    spare-check      SPARES PASS
    spare-check-case (the bad copy rejected)

The clock-tree check ran in the three modes and listed the SRAM offsets at the slow
corner between 0.757 ns (C) and 0.931 ns (W3), and the worst clock-pin slew at the
typical corner as 133.1 ps. ``make OUTLINE=spares port-timing`` found the functional
Liberty models within 1.9 ps (slow) and 1.3 ps (fast) of the routed layout; the capture
models are not compared by it.

120 frames/s grade (release 3.0)
--------------------------------

``signoff run signoff/dpf_120fps.toml`` first ran on the grade's first complete layout
(commit ``2af4359``, with the scripts that followed it uncommitted). Every check that
finished passed but one::

    FAIL  frozen       2 of 4 items passed, 203 s
            fail pins: 68 changes: clk (was Metal2 1055.42 0.0 1055.62 0.72, is Metal2 1083.26 0.0 1083.46 0.72), ...
            fail pin_order: 58 changes: clk (was bottom edge after scan_out[1], is bottom edge after scan_out[5]), ...

Its timing, clocks and electrical checks passed with the SRAM offsets in place. The pin
placer had placed the new netlist's pins by its own connections, so the grade's
floorplan now takes every pin from release 2.0's floorplan DEF (``runs/speed_grade.rst``).
That run was stopped in its DRC deck, since its layout was no longer the grade's.

On commit ``3de46b2`` ``make OUTLINE=120fps signoff-outline`` rebuilt the grade
(``final.def`` SHA-256 ``0607c2fc...``, the same as the layout of ``runs/speed_grade.rst``)
and release 2.0's database (``b26024d5...``, as released), and ran the sign-off command,
the views, the own checks and the port timing. The sign-off command passed every check
but ``record``, since ``runs/signoff.csv`` had no row for ``dpf_120fps`` yet. The run
was repeated with ``--record`` on the same build (21 minutes, most of them in the kit's
DRC deck), which wrote the 14 figures of ``dpf_120fps``::

    SIGNOFF PASS dpf_120fps: 31 passed; not applicable: rebuilt, levels, record

Lines of its ``report.json``::

    setup/func/slow_1p08V_125C   0.1169 ns, u_jbf.window_row[2].window_column[3].guide_held.held_guide[0]$_DFF_PP0_/Q to u_jbf.lane_row[3].lane_column[5].lane.u_tap.weight[2]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C    0.077327 ns, u_linebuf.port[3].launch_word[16]$_DFF_PP0_/Q to u_linebuf.u_w3.u_macro/A_DIN[16]
    output_setup/func/slow       1.1537 ns, u_output.frame_error$_DFF_PP0_/Q to frame_error
    output_hold/func/fast        0.15844 ns, u_output.m_axis_tuser$_DFF_PP0_/Q to m_axis_tuser
    setup/shift/slow_1p08V_125C  8.0185 ns
    port_skew/func/slow/clk      0.10517 ns (at most 0.5), mean 1.704; 0 of 73 port registers over
    slew/func/typ                54.78 ps (at most 150)
    drop/VDD                     0.079917 % (at most 3), 0.959 mV
    drop/VSS                     0.0765 % (at most 3), 0.918 mV
    frozen                       4 of 4 items passed: ports, pins, pin_order, outline
    goals                        bench_mpixels_per_s 126.82 (at least 122.88), die_area_um2 2.524e+06 (at most 2.56e+06)
    faults                       6 of 6 items passed

The own checks on the same build::

    xcheck-rtl       XCHECK PASS
    xcheck-netlist   XCHECK PASS
    scan-shift       SCAN PASS
    clock-tree       slew       7841 pins   worst 63.9 ps at clkbuf_0_u_jbf__00590_/A, 0 over the limit
    outline          outline unchanged and floorplan targets met on the final layout
    topmetal2        TopMetal2 clear
    weight-stage     WEIGHT PASS: 4320 pairs of one cycle, worst slack 0.073 ns
    feeds-check      feeds: signoff/dpf_120fps_feeds.toml matches the layout (VDD 208, VSS 208)
    equiv-final      equal with test_mode at 0 and at 1 (verdict files of the check)
    lef-compare      outline, pins and obstructions equal to build/views_compact/dpf.lef

The clock-tree check listed the SRAM offsets at the slow corner between 0.748 ns (H0)
and 0.920 ns (W1), inside the plan's band of 0.50 to 1.00 ns, and it failed on the same
layout with the band set to 0.95 to 1.00 ns in a scratch copy of the settings (8 offsets
outside). ``make OUTLINE=120fps lef-compare-case`` passed, the check having rejected the
copy with the clock pin moved. ``make OUTLINE=120fps port-timing`` found the Liberty
models within 1.5 ps (slow) and 1.4 ps (fast) of the routed layout.

Release 2.1 run
---------------

``make signoff`` ran from an empty build folder on commit ``4d9380b``. It synthesized
the released RTL and the patched copies, ran the flow of each outline to its routed
layout and GDS, applied the ECO to the compact database, and for each of the three
layouts ran the sign-off command, the hand-off views, the block's own checks and the
port timing. It took 94 minutes and no step failed::

    SIGNOFF PASS dpf: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dpf_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dpf_eco: 32 passed; not applicable: rebuilt, levels

Every ``record`` check passed (16 of 16 each). The frozen outline's ``final.def`` came
out byte for byte as release 1.0's (SHA-256 ``f94dbc85...``), the compact outline's as
release 2.0's (``b26024d5...``), and the ECO's equal to its earlier runs
(``342698af...``). Each layout gave the same figures and own-check lines as the runs
below, the ECO's goals included (cells 8, 0, 0 and 0, nets rerouted 26, setup +0.7914 ns,
hold +0.059929 ns), and ``eco-wires`` passed.

The release bars then ran on that build (``signoff run signoff/dpf_eco.toml --release
--out build/signoff_release_eco``)::

    SIGNOFF PASS dpf_eco: 32 passed; not applicable: rebuilt, levels

It passed in 11 minutes with nothing open and the same figures. As for the earlier
releases, its DRC left out the kit's extra rules, which it runs only for a release
under 10,000 cells, and the density rules.

Functional ECO (release 2.1)
----------------------------

``signoff run signoff/dpf_eco.toml`` first ran on commit ``003e9ba`` over a build folder
whose ECO layout came from ``make OUTLINE=eco route`` after the global antenna repair
was taken out of the stage, but whose GDS was still the one written with it::

    FAIL  lvs          9 of 10 items passed, 609 s
            fail gds/wires: 24 shapes of the database are missing from the GDS: Metal5 at (1195.60, 1059.66), ...
    FAIL  drc          2 of 3 items passed, 1404 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dpf_eco (not signed off): 29 passed; failed: drc, lvs, record; not applicable: rebuilt, levels

The GDS was written again from the final DEF (``make OUTLINE=eco gds``), and the run
was repeated with ``--record`` on commit ``5812e0c`` (26 minutes, 23 of them in the
kit's DRC deck). It wrote the 14 figures of ``dpf_eco`` into ``runs/signoff.csv``::

    SIGNOFF PASS dpf_eco: 31 passed; not applicable: rebuilt, levels, record

Lines of its ``report.json``::

    setup/func/slow_1p08V_125C   0.7914 ns, u_frame.f_col[1]$_DFF_PP0_/Q to u_linebuf.port[2].launch_word[35]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C    0.059929 ns, scan_in[4] to u_linebuf.port[1].word_capture[2].captured[51]$_DFF_PP0_/SCD
    output_setup/func/slow       2.4219 ns, u_output.frame_error$_DFF_PP0_/Q to frame_error
    output_hold/func/fast        0.1758 ns, u_output.m_axis_tdata[11]$_DFF_PP0_/Q to m_axis_tdata[11]
    setup/shift/slow_1p08V_125C  8.0754 ns
    port_skew/func/slow/clk      0.10532 ns (at most 0.5), mean 1.63; 0 of 73 port registers over
    drop/VDD                     0.068083 % (at most 3), 0.817 mV
    drop/VSS                     0.067417 % (at most 3), 0.809 mV
    frozen                       ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
    goals                        cells_added 8 (at most 8), cells_removed 0 (at most 0), cells_moved 0 (at most 0),
                                 cells_resized 0 (at most 0), nets_rerouted 26 (at most 32),
                                 setup_slack_ns 0.7914 (at least 0.781), hold_slack_ns 0.059929 (at least 0.05)
    faults                       6 of 6: the ECO undone in the patched copy, and DR1 to DR4 and DR6 through make eco-sources
    mutants                      2 of 2, survivors 1 and 19 as in the released RTL
    equiv                        6 of 6, against the resynthesized netlist

The ``rtl`` check rests 368 of 18,331 compare points on random simulation. The own
checks on the ECO's layout (``make OUTLINE=eco checks``)::

    xcheck-rtl       XCHECK PASS
    xcheck-netlist   XCHECK PASS
    scan-shift       SCAN PASS
    clock-tree       slew       7617 pins   worst 64.5 ps at clkbuf_2_0_0_u_holefill__0176_/A, 0 over the limit
    outline          outline unchanged and floorplan targets met on the final layout
    topmetal2        TopMetal2 clear
    weight-stage     WEIGHT PASS: 4320 pairs of one cycle, worst slack 1.028 ns
    feeds-check      feeds: signoff/dpf_eco_feeds.toml matches the layout (VDD 208, VSS 208)
    equiv-final      proved equal to the patched RTL in both test_mode values
    eco-wires        ECO WIRES PASS: no clock or port net rerouted

``xcheck-rtl`` simulates the patched RTL copies and ``equiv-final`` proves the routed
netlist against them. ``make eco`` from an empty build folder (``BUILD`` set to a new
folder) rebuilt release 2.0's ``final.def`` byte for byte (SHA-256 ``b26024d5...``) and
the ECO's ``final.def`` equal to this run's (``342698af...``) in 78 seconds.

Release 2.0 run
---------------

``make signoff`` ran from an empty build folder on commit ``ae4ea61``. It synthesized
the RTL once and, for each outline in turn, ran the flow to the routed layout and its
GDS, the sign-off command, the hand-off views, the block's own checks and the port
timing. It took 54 minutes and ended with exit status 0::

    SIGNOFF PASS dpf: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dpf_compact: 31 passed; not applicable: frozen, rebuilt, levels

Both ``record`` checks passed (16 of 16 items each). The frozen outline's ``final.def``
is byte for byte release 1.0's (SHA-256 ``f94dbc85...``), and the compact outline's
equals that of its first sign-off run (``b26024d5...``). Both outlines gave the same
figures and own-check lines as the runs below. The sign-off command's ``rtl`` check
rests 369 of 18,331 compare points on random simulation in the frozen layout and 370 in
the compact one, and the own ``equiv-final`` proof is complete in both.

The release bars then ran on the compact outline's build (``signoff run
signoff/dpf_compact.toml --release --out build/signoff_release_compact``)::

    SIGNOFF PASS dpf_compact: 31 passed; not applicable: frozen, rebuilt, levels

It passed in 11 minutes with nothing open and the same figures. As for release 1.0,
its DRC left out the kit's extra rules, which it runs only for a release under 10,000
cells, and the density rules.

Compact outline
---------------

The frozen outline's settings and macro columns moved into files of their own when the
compact outline was added. ``make signoff``, then for the frozen outline alone, ran on
commit ``89c1049`` over the existing build folder. Every flow stage ran again, because
the hashes of its inputs had changed, and ``final.def`` came out byte for byte equal to
release 1.0's (SHA-256 ``f94dbc85...``). The sign-off command, now reading its modes,
ports and faults from ``signoff/dpf_common.toml``, gave::

    SIGNOFF PASS dpf: 31 passed; not applicable: frozen, rebuilt, levels

with ``record`` 16 of 16, and every own check and the port timing gave release 1.0's
lines.

``make OUTLINE=compact signoff-outline`` then ran on commit ``5fe5bdb``, whose layout
scripts and settings are those of ``161da8b`` (``runs/compact_floorplan.rst``), in 23
minutes, 19 of them in the kit's DRC deck::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  faults       5 of 5 items passed
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dpf_compact: run once with --record, and commit it
    SIGNOFF FAIL dpf_compact (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

Every check but ``record`` passed. ``signoff run signoff/dpf_compact.toml --only
lock,design,bench,size,placement,routing,power,slack,constrained,exceptions --record``,
the checks that give the recorded figures, wrote the 14 figures of ``dpf_compact`` into
``runs/signoff.csv`` and was committed. Lines of the compact run's ``report.json``::

    setup/func/slow_1p08V_125C   0.7914 ns, u_frame.f_col[1]$_DFF_PP0_/Q to u_linebuf.port[2].launch_word[35]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C    0.059911 ns, scan_in[4] to u_linebuf.port[1].word_capture[2].captured[51]$_DFF_PP0_/SCD
    output_setup/func/slow       2.4218 ns, u_output.frame_error$_DFF_PP0_/Q to frame_error
    output_hold/func/fast        0.17144 ns, u_output.m_axis_tdata[11]$_DFF_PP0_/Q to m_axis_tdata[11]
    setup/shift/slow_1p08V_125C  8.0754 ns
    port_skew/func/slow/clk      0.10546 ns (at most 0.5), mean 1.63; 0 of 73 port registers over
    drop/VDD                     0.068333 % (at most 3), 0.82 mV
    drop/VSS                     0.067417 % (at most 3), 0.809 mV
    die_area_um2                 2.524e+06 (at most 2.56e+06)

The own checks on the compact layout, from the same run::

    xcheck-rtl       XCHECK PASS
    xcheck-netlist   XCHECK PASS
    scan-shift       SCAN PASS
    clock-tree       slew       7617 pins   worst 64.5 ps at clkbuf_2_0_0_u_holefill__0176_/A, 0 over the limit
    outline          outline unchanged and floorplan targets met on the final layout
    topmetal2        TopMetal2 clear
    weight-stage     WEIGHT PASS: 4320 pairs of one cycle, worst slack 1.027 ns
    feeds-check      feeds: signoff/dpf_compact_feeds.toml matches the layout (VDD 208, VSS 208)
    equiv-final      equal with test_mode at 0 and at 1 (verdict files of the check)

The port timing of the compact outline's Liberty models agrees with its routed layout
within 4.0 ps at the slow corner and 1.8 ps at the fast one (``make OUTLINE=compact
port-timing``).

Release 1.0 run
---------------

``make signoff`` ran from an empty build folder on commit ``76944ed`` (RTL frozen at
``63f075c``). It synthesized the RTL, ran the flow to the routed layout and its GDS,
ran the sign-off command, built the hand-off views, ran the block's own checks and the
port timing of the views. The netlist and ``final.def`` came out byte for byte equal to
those of the recording run (``runs/closure.rst``). The whole run took 32 minutes, most
of it in the kit's DRC deck (26 minutes), and ended with exit status 0.

Verdict::

    SIGNOFF PASS dpf: 31 passed; not applicable: frozen, rebuilt, levels

The release bars then ran on the same build (``signoff run signoff/dpf.toml --release
--out build/signoff_release``)::

    SIGNOFF PASS dpf: 31 passed; not applicable: frozen, rebuilt, levels

It passed in 12 minutes with nothing open. Its DRC left out the kit's extra rules,
which it runs only for a release under 10,000 cells, and, as in every run, the density
rules.

The release commit ``52b294f`` holds the same design files and adds the records of the
run above. ``make signoff`` from an empty build folder ran again on it, in 31 minutes
with exit status 0, and gave the same verdict with the same 14 recorded figures, the
same ``final.def`` byte for byte, the same own-check lines and the same port timing
tables. The release bars passed on its build as well::

    SIGNOFF PASS dpf: 31 passed; not applicable: frozen, rebuilt, levels

Report lines
------------

From ``build/signoff/report.json`` and the command's own output::

    PASS  slack        36 of 36 items passed
      setup/func/slow_1p08V_125C   1.0478 ns, u_holefill.u_h0.u_macro/A_DOUT[46] to u_holefill.h0_capture[46]/D
      hold/func/slow_1p08V_125C    0.23038 ns, u_linebuf.port[2].launch_word[34]/Q to u_linebuf.u_w2.u_macro/A_DIN[34]
      hold/func/fast_1p32V_m40C    0.079782 ns, u_linebuf.port[4].launch_word[0]/Q to u_linebuf.u_w4.u_macro/A_DIN[0]
      output_setup/func/slow       2.1534 ns, u_output.frame_error/Q to frame_error
      setup/shift/slow_1p08V_125C  8.0382 ns, scan_lockup_5_39/Q to u_config.table_word[1].shadow_word[19]/SCD
    PASS  clocks       10 of 10 items passed
      port_skew/func/slow_1p08V_125C/clk  0.15095 ns (at most 0.5); 0 of 73 port registers over
      slew/func/typ_1p20V_25C             53.348 ps (at most 150); 0 of 5404 pins over
    PASS  ir           2 of 2 items passed
      note: static, with ideal supplies: VDD at the 280 points of power.sources; VSS at the 280 points of power.sources
      drop/VDD  0.0465 % (at most 3), 0.558 mV
      drop/VSS  0.086083 % (at most 3), 1.03 mV
    PASS  power        3 of 3 items passed
      total  78.01 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  drc          3 of 3 items passed
      note: density was not checked
    PASS  lvs          10 of 10 items passed
      note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    PASS  size         2 of 2 items passed
      cells  26697 cells (at most 82500), buffers and ties aside; 55000 planned
    PASS  goals        2 of 2 items passed
      bench_mpixels_per_s  105.68 (at least 102.4)
      die_area_um2         3.2004e+06 (at most 3.201e+06)
    PASS  faults       5 of 5 items passed
    PASS  record       16 of 16 items passed

``record`` held the 14 main figures to ``runs/signoff.csv`` as the recording run wrote
them, all equal. Own checks, from ``make checks``::

    xcheck-rtl       XCHECK PASS
    xcheck-netlist   XCHECK PASS
    scan-shift       SCAN PASS
    clock-tree       slew       7935 pins   worst 85.2 ps at clkbuf_5_4_0_clk/A, 0 over the limit
    outline          outline unchanged and floorplan targets met on the final layout
    topmetal2        TopMetal2 clear
    weight-stage     WEIGHT PASS: 4320 pairs of one cycle, worst slack 1.153 ns
    feeds-check      feeds: signoff/dpf_feeds.toml matches the layout (VDD 280, VSS 280)
    equiv-final      equal with test_mode at 0 and at 1 (verdict files of the check)

The views' own timing reads the worst output setup slack as 1.991 ns, 0.162 ns below
the sign-off command's 2.153 ns, with the same budget of 4.2 ns counted from the mean
clock arrival. The budget is referred, with ``-reference_pin``, to the clock pin of the
register whose arrival is nearest the tree's mean, and the two timers take that pin's
arrival differently. The views' report (``func_slow_outputs.rpt``) takes the early,
0.95-derated arrival at its reference register and credits the clock reconvergence
pessimism shared with the launching register::

    1.882    1.882   clock network delay (propagated)    launch, u_output.frame_error
    1.636   10.053   clock network delay (propagated)    reference, ...u_tap.product[17]
    0.033    9.836   clock reconvergence pessimism
   -4.200    5.636   output external delay
             1.991   slack (MET)

The sign-off command's session takes the late, 1.05-derated arrival at its reference
register (``u_config.table_word[14].shadow_word[11]``) with no such credit. Its
``sta.tsv`` gives the reference's mean arrival (1.771 ns) and the slack (2.153 ns), and
an openroad session on its SPEF and effective SDC printed the path::

    1.9292  ^ u_output.frame_error$_DFF_PP0_/CLK                     launch, late
   10.2763  ^ u_config.table_word[14].shadow_word[11]$_DFF_PP0_/CLK  reference, late
    0.0000   10.0263   clock reconvergence pessimism
   -4.2000    5.8263   output external delay
    2.1534   slack (MET)

With the same SPEF and the same reference pin, the router's timer gives 1.993 ns and
openroad 2.153 ns, so 0.160 ns comes from the way each times the reference pin, and the
two extractions and choices of reference register make up the rest. Both are correct for
what they compute, and the views' reports are the more pessimistic (Integration,
"Timing models"). Output hold was not compared.

The hand-off views were then built again from a clean clone, with an empty home
folder and nothing set in the environment beyond the system's search path, once by
the Building section's steps (``make synth``, ``make place``, ``make route gds``,
``make views``) and once by ``make views`` alone. Both built every view, and the
first gave the same ``final.def``.

Routed netlist against the RTL
------------------------------

The sign-off command's ``rtl`` check proves 17,962 of the 18,331 compare points of the
routed netlist and rests 369 hole-fill registers on 20,000 random cycles. The own
check ``equiv-final`` proves them all: in the release run its verdict was 'equal' for
``test_mode`` at 0 and at 1 (``scan_en`` held at 0). The scan outputs, which the RTL ties low, are taken off both sides, and the
control rule is off because the 58 lockup latches have no partner in the RTL. The
placed netlist's proof in the landing checks keeps the rule on. When the check was
added (commit ``de61082``), a netlist with one NAND gate of the filter changed to a NOR
was reported with a difference at ``u_holefill.u_h0.u_macro.A_DIN[47]`` and failed,
and a netlist without a ``scan_out`` declaration was refused.

Earlier runs
------------

``make signoff`` ran on commit ``8899fa6`` (RTL frozen at ``63f075c``). It rebuilt
only the GDS, ran the sign-off command on the routed layout (``build/pnr/final.def``,
``final.gds``) and the synthesized netlist, then the hand-off views and the block's own
checks. The whole run took 34 minutes with four threads for the views, most of it in
the kit's DRC deck (23 minutes) and a stricter antenna check that has since been
removed (``runs/antenna_density_ir.rst``).

The verdict was ``SIGNOFF PASS dpf: 30 passed; not applicable: frozen, rebuilt,
levels, faults``.

``record`` held the run's main figures to ``runs/signoff.csv`` and passed on all 16.
That file was written by the recording run on commit ``e70355e``
(``make signoff SIGNOFF_FLAGS=--record``, 29 passed, ``record`` not applicable), which
built the same ``final.def``. Between the two runs the static drop changed from feeding
every TopMetal1 strap to 280 feed points a net (``runs/antenna_density_ir.rst``), and
the own checks gained that antenna check and the feed point check.

The first whole run on a routed layout failed in ten checks, all from three causes.
The scan-enable buffers and lockup latches shared their names with their output nets,
so the netlist could not be read and every check that reads it (gatesim, equiv, rtl,
structure, crossings, power, ir, parasitics) failed; the stitching now names them
apart. The scan ports had delays but no budget, and ``signoff/dpf.toml`` now gives
them the stream ports' budgets (Integration, "Pins"). ``record`` had no
figures yet. The second run then failed only in ``structure`` (the 50 lockup latches
were not listed under ``[[allow]]``) and in ``crossings`` (an entry for the shift mode,
which is not searched, matched nothing). Both were configuration. On that layout the
four-state check of the routed netlist also failed, because three chains ended on
registers that hold SRAM read data (``scan_chains.rst``); every chain now ends on a
configuration register.

=================  ============  ============  ============
Check              first run     second run    final run
=================  ============  ============  ============
netlist readable   no            yes           yes
sdc                fail          pass          pass
structure          error         fail          pass
crossings          error         fail          pass
slack              pass          pass          pass
drc, lvs           pass          pass          pass
own checks         xcheck fail   xcheck fail   pass
=================  ============  ============  ============

Not checked
-----------

The kit's density rules were left out of this run, and the layout has no metal or
active fill (``make density`` runs them and fails on the minimum densities,
``runs/antenna_density_ir.rst``). The SRAMs are black boxes to DRC and LVS. The static
drop was fed at the 280 feed points of each net in ``signoff/dpf_feeds.toml``, where a
chip grid of 151.2 um would cross the TopMetal1 straps, as ideal supplies; the chip's
own grid up to them was not modelled. The ``rtl`` check rests 369 of its compare
points, all in hole fill, on random simulation rather than proof, and ``equiv-final``
proves them. ``scan_en`` and ``test_mode`` are held constant in both timed modes, so
no path from them was timed. Power rests on activity from a simulation without cell
delays, so glitch power is left out.
