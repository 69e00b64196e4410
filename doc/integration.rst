Integration
===========

``dpf`` is delivered as a flat hard block with its own power grid up to TopMetal1. This
document gives what the chip needs to place, connect, time and test it. Port behaviour
is specified in the Interface document.

Placement and pins
------------------

The block is a rectangle whose outline is fixed at RTL freeze (Specification,
"Floorplan"). The stereo matcher abuts its west edge and the output formatter lies
across the die to the east.

=========  ===================================================================
Edge       Pins
=========  ===================================================================
west       ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[31:0]``,
           ``s_axis_tuser[1:0]``, ``s_axis_tlast``
east       ``m_axis_tvalid``, ``m_axis_tdata[15:0]``, ``m_axis_tuser``,
           ``m_axis_tlast``, ``frame_error``
south      ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
           ``scan_out[7:0]``, near the middle of the edge
=========  ===================================================================

Signal pins are on the routing layers below TopMetal2. The block uses Metal1 to
TopMetal1 for signals and supply. TopMetal2 is left to the chip's grid, and nothing of
the block is drawn on it.

Supply
------

The supply pins are the vertical TopMetal1 straps of ``VDD`` and ``VSS``, which the
chip's TopMetal2 grid contacts from above. The SRAM array supply ``VDDARRAY!`` is joined
to ``VDD`` inside the block. The static drop limit of 3% of the supply on each rail
is shared between the chip and the block, since their drops add. The block takes 0.1%
of it on each rail, which leaves the chip's grid 2.9% up to the straps.

The block's drop is computed with the chip's grid taken as horizontal TopMetal2
straps, one ``VDD`` and one ``VSS`` strap in every 151.2 um, with the ``VSS`` strap half
a pitch above the ``VDD`` strap. Each crossing with a TopMetal1 strap of the same net
is a feed point, 280 for each net (``signoff/dpf_feeds.toml``). The chip's grid must
therefore contact every TopMetal1 strap of each net at least once in every 151.2 um
of its length. With 78 mW at the typical corner, the drop inside the block is then
0.047% of the supply on ``VDD`` and 0.086% on ``VSS``.

The block carries no metal or active fill. As drawn, its layers stand below the kit's
minimum densities, so the chip's fill must cover the block's area. No fill keep-out is
needed inside the block. Densities over the die, by the kit's density rules:

==========  ========  =============
Layer       Density   Kit's range
==========  ========  =============
Activ       32.3%     35% to 55%
GatPoly     24.1%     at least 15%
Metal1      27.2%     35% to 60%
Metal2      17.8%     35% to 60%
Metal3      20.5%     35% to 60%
Metal4      20.6%     35% to 60%
Metal5      12.8%     35% to 60%
TopMetal1   15.2%     25% to 70%
TopMetal2   0         25% to 70%
==========  ========  =============

Clock and reset
---------------

``clk`` is the only clock: 118.8 MHz (8.417 ns) in operation and 50 MHz in scan shift.
The block builds its own clock tree from the ``clk`` pin, so the chip delivers the clock
to that pin with its own tree balanced to the pin. Port timing is given against the
mean clock arrival at the block's port registers.

``rst_n`` is asynchronous to ``clk`` and may be driven by any chip reset. It must be
held low for at least one clock period. The block synchronizes the release in two
stages, so ``s_axis_tready`` rises after the third rising edge of ``clk`` after
``rst_n`` rises.

Timing budgets
--------------

=================================  =============  ==============================
Interface                          Mode           Budget outside the block
=================================  =============  ==============================
``s_axis_*`` inputs                func           3.4 ns after the clock edge
``s_axis_tready``, ``m_axis_*``,   func           4.2 ns before the next edge
``frame_error`` outputs
``scan_in``                        func, shift    3.4 ns after the clock edge
``scan_out``                       func, shift    4.2 ns before the next edge
=================================  =============  ==============================

The scan ports take the stream ports' budgets, because the specification gives them
none. In shift mode they are timed at 20 ns, so the tester has far more room than the
budgets leave. Every input is driven as by ``sg13g2_buf_4``. Output loads are 20 fF on ``m_axis_*``
and ``frame_error`` and 10 fF elsewhere. Setup uncertainty is 250 ps and hold
uncertainty 50 ps, with 5% on-chip variation.

Test
----

The block is fully scanned in eight chains of equal length within one flop. In every
test mode ``test_mode`` is 1, which takes the internal reset straight from ``rst_n``.
``scan_en`` at 1 shifts the chains and opens every clock gate. In operation both are 0.
The SRAMs' built-in test ports are tied inactive inside the block and are not brought
out. The chain definitions (the order of the flops in each chain, with its ``scan_in``
and ``scan_out`` ports) are delivered with the netlist.

Views
-----

=====================  ==================================================
View                   Contents
=====================  ==================================================
GDS                    the block with the SRAMs merged
LEF                    outline, pins, obstructions and supply straps
Liberty                slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
                       timing models
netlist                scan-inserted gate-level Verilog
chain definitions      flop order of each scan chain
SPEF                   parasitics at each corner
SDC                    one file for each mode, ``func`` and ``shift``
timing reports         final setup and hold at each corner and mode
=====================  ==================================================

The views are built by ``make views`` from the routed database.
