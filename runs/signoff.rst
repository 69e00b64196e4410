Sign-off
========

``make signoff`` ran on commit ``8899fa6`` (RTL frozen at ``63f075c``). It rebuilt
only the GDS, ran the sign-off command on the routed layout (``build/pnr/final.def``,
``final.gds``) and the synthesized netlist, then the hand-off views and the block's own
checks. The whole run took 34 minutes with four threads for the views, most of it in
the kit's DRC deck (23 minutes) and the stricter antenna check.

Verdict::

    SIGNOFF PASS dpf: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` held the run's main figures to ``runs/signoff.csv`` and passed on all 16.
That file was written by the recording run on commit ``e70355e``
(``make signoff SIGNOFF_FLAGS=--record``, 29 passed, ``record`` not applicable), which
built the same ``final.def``. Between the two runs the static drop changed from feeding
every TopMetal1 strap to 280 feed points a net (``runs/antenna_density_ir.rst``), and
the own checks gained the stricter antenna check and the feed point check.

Report lines
------------

From ``build/signoff/report.json`` and the command's own output::

    PASS  slack        36 of 36 items passed
      setup/func/slow_1p08V_125C   1.0478 ns, u_holefill.u_h0.u_macro/A_DOUT[46] to u_holefill.h0_capture[46]/D
      hold/func/slow_1p08V_125C    0.23038 ns, u_linebuf.port[2].launch_word[34]/Q to u_linebuf.u_w2.u_macro/A_DIN[34]
      hold/func/fast_1p32V_m40C    0.079782 ns, u_linebuf.port[4].launch_word[0]/Q to u_linebuf.u_w4.u_macro/A_DIN[0]
      setup/shift/slow_1p08V_125C  8.0382 ns, scan_lockup_5_39/Q to u_config.table_word[1].shadow_word[19]/SCD
    PASS  clocks       10 of 10 items passed
      port_skew/func/slow_1p08V_125C/clk  0.15095 ns (at most 0.5); 0 of 73 port registers over
      slew/func/typ_1p20V_25C             53.348 ps (at most 150); 0 of 5404 pins over
    PASS  ir           2 of 2 items passed
      note: static, with ideal supplies: VDD at the 280 points of power.sources; VSS at the 280 points of power.sources
      drop/VDD  0.0465 % (at most 3), 0.558 mV at rebuffer5014 (802.05, 846.552)
      drop/VSS  0.086083 % (at most 3), 1.03 mV at u_jbf.lane_row[3].lane_column[1].lane.u_tap.product[13]$_DFF_PP0_ (1321.38, 714.117)
    PASS  power        3 of 3 items passed
      total  78.01 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  drc          3 of 3 items passed
      note: density was not checked
    PASS  lvs          10 of 10 items passed
      note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    PASS  rtl          7 of 7 items passed
      note: not a full proof: 369 of 18331 compare points rest on 20000 random cycles
    PASS  size         2 of 2 items passed
      cells  26697 cells (at most 99000), buffers and ties aside; 66000 planned

Own checks, from ``make checks``::

    xcheck-rtl       XCHECK PASS
    xcheck-netlist   XCHECK PASS
    scan-shift       SCAN PASS
    clock-tree       slew       7935 pins   worst 85.2 ps at clkbuf_5_4_0_clk/A, 0 over the limit
    outline          outline unchanged and floorplan targets met on the final layout
    topmetal2        TopMetal2 clear
    antenna-strict   antenna: 0 markers under the strict antenna rules on dpf
    feeds-check      feeds: signoff/dpf_feeds.toml matches the layout (VDD 280, VSS 280)

Routed netlist against the RTL
------------------------------

The sign-off command's ``rtl`` check proves 17,962 of the 18,331 compare points of the
routed netlist and rests 369 hole-fill registers on 20,000 random cycles. The own
check ``equiv-final``, added after the run above, proves them all: on commit
``de61082`` it gave EQUIVALENT for ``test_mode`` at 0 and at 1 (``scan_en`` held at 0)
in 15 s. The scan outputs, which the RTL ties low, are taken off both sides, and the
control rule is off because the 58 lockup latches have no partner in the RTL. The
placed netlist's proof in the landing checks keeps the rule on. With one NAND gate of
the filter changed to a NOR, the check reports a difference at
``u_holefill.u_h0.u_macro.A_DIN[47]`` and fails, and a netlist without a
``scan_out`` declaration is refused.

Earlier runs
------------

The first whole run on a routed layout failed in ten checks, all from three causes.
The scan-enable buffers and lockup latches shared their names with their output nets,
so the netlist could not be read and every check that reads it (gatesim, equiv, rtl,
structure, crossings, power, ir, parasitics) failed; the stitching now names them
apart. The scan ports had delays but no budget, and ``signoff/dpf.toml`` now gives
them the stream ports' budgets (Integration, "Timing budgets"). ``record`` had no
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

Metal density rules were not run, and the layout has no metal fill. The SRAMs are
black boxes to DRC and LVS. The static drop feeds every TopMetal1 strap as an ideal
supply. The ``rtl`` check rests 369 of its compare points, all in hole fill, on random
simulation rather than proof; the ``equiv`` check against the synthesized netlist
proved every point.
