Placement at 25 taps
====================

After the first synthesis ``KERNEL_TAPS`` was set to 25, the shape nearest the planned
33,000 cells (``synthesis.rst``). The block was then placed with ``make place`` on the
floorplan of the trial, with the outline recomputed from the new netlist. Timing is at
the slow corner with an ideal clock.

The first run (commit ``4247ecd``, 29,716 cells) met setup with 0.645 ns to spare. The
worst paths were the line-buffer SRAM reads, 0.3 ns short of the hole-fill reads,
because every ``A_DOUT`` bit of W0 to W4 reached its three capture registers through a
hold multiplexer (``sg13g2_a22oi_1`` and an inverter). The specification's Memories
section allows no logic there. The line buffers now load each capture word and each
memory's write data on a clock gate of its own (commit ``3f8159c``). That removed 2,465
cells, left every ``A_DOUT`` bit driving flop D pins only, and moved the worst slack
to 0.949 ns.

From ``build/pnr/reports/placed.rpt`` of the second run::

    setup WNS                 0.000 ns
    setup TNS                 0.000 ns
    worst setup slack         0.949 ns
    worst hold slack          -0.692 ns

====================  ==============  ==============
Figure                4247ecd         3f8159c
====================  ==============  ==============
cells                 29,716          27,525
worst setup slack     0.645 ns        0.949 ns
worst SRAM read       0.645 ns (W2)   0.949 ns (W2)
worst SRAM hold       -0.711 ns       -0.692 ns
overflow, whole core  49              17
overflow, channel B   15              0
density, channel D    48.7%           48.7%
core                  2120 x 1489 um  2112 x 1478 um
====================  ==============  ==============

The 15 capture gates add a gate stage between the clock root and the capture flops,
which the clock tree has to balance against the SRAM clock pins. The hold misses at
the SRAM inputs are left to the hold repair after the clock tree. Nothing was routed,
and the power grid was checked for connection only.
