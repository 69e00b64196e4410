Functional ECO of release 2.1
=============================

Release 2.1 gives an output pixel of disparity 0 confidence 0 in every bypass setting
(Specification, "Functional ECO"). The stage ran on release 2.0's routed database,
rebuilt by make (``build/pnr_compact/final``), with ``make OUTLINE=eco gds`` on commit
``e3a4aaf`` and again on the commits after it, and took 6 s. Its report is
``build/pnr_eco/reports/functional_eco.rpt``.

Cones
-----

The patched RTL synthesized to 27,550 cells (27,525 for release 2.0's RTL). The whole
design is mapped again, so the other units' gates differ as well, but only the four
confidence registers' cones are copied, and the sign-off command's ``equiv`` check proves
every other register's next state equal to the new netlist's. ``flow/eco_cone.py`` found
the cones in ``build/synth_eco/dpf.v``:

========================  ===================  =========================================
Gate in the new netlist   Cell                 Inputs
========================  ===================  =========================================
``u_output._173_``        ``sg13g2_nor4_1``    ``fill_pixel[11:8]``
``u_output._174_``        ``sg13g2_nor4_1``    ``fill_pixel[7:4]``
``u_output._175_``        ``sg13g2_nor4_1``    ``fill_pixel[3:0]``
``u_output._176_``        ``sg13g2_nand3_1``   the three NOR gates
``u_output._177_`` to     ``sg13g2_and2_1``    the NAND gate and ``fill_pixel[12]`` to
``u_output._180_``                             ``fill_pixel[15]``
========================  ===================  =========================================

In release 2.0's routed netlist the data inputs of ``u_output.m_axis_tdata[15:12]`` are
the nets ``_0013_`` to ``_0016_``, driven straight from ``u_holefill.fill_pixel[15:12]``,
with no repair or hold buffer between, so nothing was left without loads and no gate was
removed. The copies are ``eco_cell_0`` to ``eco_cell_7`` and ``eco_net_0`` to ``eco_net_7``.

Testbench
---------

The patched bench passes on the patched RTL and fails on the released RTL
(``make bench-eco`` and ``make bench-eco-released``, on commit ``4d9380b``)::

    eco          +test=reset +next=eco_invalid     0.2 s  BENCH PASS
    eco          +test=eco_invalid                 0.1 s  BENCH PASS
    eco_released +test=eco_invalid                 0.0 s  BENCH FAIL
    MISMATCH segment 0 cycle 230: expected beat user 1 last 0 data 0000, got user 1 last 0 data f000
    MISMATCH segment 0 cycle 230: output beat with disparity 0 and confidence 15

The other eleven runs of ``dpf_eco`` passed as well. The sign-off command's ``gatesim``
check passed the twelve runs on the ECO's netlist and on the resynthesized one (24
items, each from three random starts and from all ones), and its fault that undoes the
change in the patched copy made the bench fail. The patched model changed the expected output of two released
runs, ``bypass`` (126 beats) and ``random_2`` (336 beats), both in frames with hole
fill bypassed. The bench stops after 20 mismatches, so on the released RTL only the
first frame of ``eco_invalid`` is seen failing.

Placement and routing
---------------------

The new gates went to the middle of the four registers, near the east pins at about
(1,970, 875) um, and the placer moved only them, to legal sites within 10 um. Of the
53 fill cells taken out within 20 um, 43 came back under their own names and sizes,
two came back smaller, and eight gave way to three new ones around the gates. The
24 nets whose pins changed (8 new, the 16 ``fill_pixel`` nets) lost their wiring and
were routed again. The router's first pass left 12 spacing violations around them,
the next cleared them, and it moved two neighbouring nets in doing so: ``net8322``, a
hold buffer's net beside ``fill_pixel``, and ``scan_lockup_7_55_q``, a chain net beside
``u_output``. No clock net and no port net changed (``make OUTLINE=eco eco-wires``).

.. image:: ../doc/figures/eco.png
   :width: 480

The picture (``make OUTLINE=eco eco-picture``) shows the region of 71.5 x 75.1 um around
the new gates, outlined in red, with the east edge's pins on the right.

=============================  =========  ===========  ==============================
Figure                         Target     Result       From
=============================  =========  ===========  ==============================
cells added                    8          8            sign-off ``frozen``
cells removed                  0          0            sign-off ``frozen``
cells moved                    0          0            sign-off ``frozen``
cells resized                  0          0            sign-off ``frozen``
nets rerouted                  32         26           sign-off ``frozen``
neighbours rerouted            8          2            ``eco-wires``
router and antenna violations  0          0, 0         ECO stage, sign-off ``antenna``
=============================  =========  ===========  ==============================

Slack
-----

The paths into the confidence bits gained the three gates and lost nearly 0.9 ns at the
slow corner, on slack of 6.6 ns. Their hold at the fast corner grew. The rerouted
``fill_pixel`` nets moved the disparity bits' paths by a few hundredths either way.
The block's worst paths do not pass through any of them.

============================================  ===============  ===============
Figure                                        Release 2.0      Release 2.1
============================================  ===============  ===============
setup into ``m_axis_tdata[12]``, slow         +6.61 ns         +5.79 ns
setup into ``m_axis_tdata[15]``, slow         +6.76 ns         +5.74 ns
hold into ``m_axis_tdata[12]``, fast          +0.30 ns         +0.34 ns
hold into ``m_axis_tdata[15]``, fast          +0.26 ns         +0.34 ns
setup into ``m_axis_tdata[11]``, slow         +7.01 ns         +6.89 ns
hold into ``m_axis_tdata[11]``, fast          +0.20 ns         +0.23 ns
worst setup, slow (goal at least +0.781)      +0.791 ns        +0.791 ns
worst hold, fast (goal at least +0.050)       +0.060 ns        +0.060 ns
============================================  ===============  ===============

The per-path figures were read with OpenROAD's timer on each final DEF and its
extracted parasitics (``report_checks -to`` the register's data pin), the worst slack
from the sign-off runs (``runs/signoff.rst``).

Attempts that failed
--------------------

* Reading release 2.0's parasitics before the edits stopped the run: a new gate's pin
  joined a net whose parasitics did not hold it. The stage now times only after its
  own extraction.
* Starting the router's incremental mode after the new gates were created stopped on
  a gate that was not placed yet. The incremental mode now starts before any edit.
* Taking out all fill with the flow's own command also took a ``sg13g2_decap_4`` about
  1,300 um away (``FILLER_ANT_1``), which did not come back.
  Fill is now taken out only within 20 um of the registers.
* The global router's antenna repair, run on the whole design, put jumpers into 24
  nets, among them nets far from the change that had no violation in their detailed
  wiring, and 50 nets came out rerouted. The repair is gone; the detailed router's
  own antenna pass and the final antenna check are enough here (one jumper, on a
  changed net).
* The first sign-off run of ``dpf_eco`` read a GDS left from the attempt before,
  and LVS and DRC failed with "24 shapes of the database are missing from the GDS"
  (the jumpers' bypassed Metal3). The GDS was written again from the final DEF.

Not checked
-----------

Holding every other net in the router (the closing notes' special-net method) was not
done, so the router may move neighbours. ``eco-wires`` bounds them instead. No capture
simulation in test mode was run.
