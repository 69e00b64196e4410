Antennas, density and supply feeds
==================================

Three properties of the routed layout were measured beyond the first sign-off
(``runs/signoff.rst``): antennas, the layers' densities, and the static drop with the
supply fed only where the chip's grid would reach the block. The layout is the one signed off on commit ``e70355e``. A
rebuild from a clean build folder on commit ``e88780b`` gave the same ``final.def``
byte for byte, and its GDS was used here.

Antennas
--------

Antennas are judged by the sign-off command's ``antenna`` check, which found no
violation on the routed wires. The flow repairs antennas after global routing by
OpenROAD's own check, and the SRAM's LEF states antenna areas for every pin, so the
nets into the SRAMs are judged there too. An earlier own check ran a rewritten copy of
the kit's antenna deck, with a diode counted only for the ratios whose layers reach
it. It found no marker on the routed block and was then removed, since the project
keeps no copy of a sign-off check, and no layout was drawn that shows the kit's deck
to be wrong.

Density
-------

``make density`` runs the sign-off command's DRC with the kit's density rules
(``signoff/dpf_density.toml``). It took 22 minutes and fails, as expected for a block
without fill::

    FAIL  drc          3 of 16 items passed, 1305 s
      fail rule/AFil.g: Min. global Activ density 35.00 %
      fail rule/M1.j ... rule/M5.j: Min. global Metal1 ... Metal5 density 35.00 %
      fail rule/M1Fil.h: 3 windows of 800 x 800 um under 25 % Metal1 and fill
      fail rule/M5Fil.h: 15 windows of 800 x 800 um under 25 % Metal5 and fill
      fail rule/TM1.c, rule/TM2.c: Min. global TopMetal1, TopMetal2 density 25.00 %

Densities over the die, from the deck's table:

==========  ========  =============
Layer       Density   Kit's range
==========  ========  =============
Activ       32.30%    35% to 55%
GatPoly     24.13%    at least 15%
Metal1      27.23%    35% to 60%
Metal2      17.75%    35% to 60%
Metal3      20.46%    35% to 60%
Metal4      20.58%    35% to 60%
Metal5      12.77%    35% to 60%
TopMetal1   15.21%    25% to 70%
TopMetal2   0.00%     25% to 70%
==========  ========  =============

No maximum is broken. Activ cannot reach 35% inside the block, since the rows are full
of cells and fill cells carry no Activ, and TopMetal2 is the chip's. The minimums are
therefore left to the chip's fill, which must cover the block's area (Integration,
"Supply").

``make OUTLINE=compact density`` (``signoff/dpf_compact_density.toml``) ran the same
deck on the compact outline's GDS in 16 minutes and fails on the same minimums, with
the 800 um windows of Metal2 to Metal5 under 25% besides::

    FAIL  drc          3 of 15 items passed, 959 s
      fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
      fail rule/M1.j ... rule/M5.j: Min. global Metal1 ... Metal5 density [%]: 35.00.
      fail rule/M2Fil.h, M3Fil.h, M4Fil.h: 6 windows of 800 x 800 um under 25 %
      fail rule/M5Fil.h: 12 windows of 800 x 800 um under 25 %
      fail rule/TM1.c, rule/TM2.c: Min. global TopMetal1, TopMetal2 density [%]: 25.00.

Its densities over the die are Activ 33.44%, GatPoly 21.26%, Metal1 31.42%, Metal2
22.43%, Metal3 26.12%, Metal4 25.93%, Metal5 15.70%, TopMetal1 14.91% and TopMetal2 0,
again with no maximum broken. The denser outline raises every metal but TopMetal1, and
none reaches its minimum, so the chip's fill is needed over either outline.

Supply feeds
------------

Sign-off fed the static drop at every TopMetal1 strap along its whole length, which
leaves out how the chip's grid reaches the straps. ``signoff/dpf_feeds.toml`` now
gives 280 feed points for each net, the crossings of the block's TopMetal1 straps with
a chip grid of horizontal TopMetal2 straps, one ``VDD`` and one ``VSS`` strap in every
151.2 um. ``scripts/supply_feeds.py`` writes them from the final DEF, and ``make
feeds-check`` fails when the committed file no longer matches the layout (seen on a
copy with one point moved by 1 um).

=========  ==========================  ==========================
Rail       Fed along every strap       Fed at 280 crossings
=========  ==========================  ==========================
``VDD``    0.044% (0.53 mV)            0.047% (0.56 mV)
``VSS``    0.085% (1.02 mV)            0.086% (1.03 mV)
=========  ==========================  ==========================

Both at 78.0 mW, typical corner, from the sign-off runs on commit ``e70355e`` (left)
and ``--only power,ir`` with the feed points (right). The drop lies in the lower
layers and the Metal5 straps, so the feed pattern of the chip's grid moves it little.
