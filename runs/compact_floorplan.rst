Compact outline: arrangement, placement and route
=================================================

The compact outline (Specification, "Compact outline") was judged at placement and
global route before any detailed route, on commit ``161da8b`` with ``make
OUTLINE=compact place`` and then the stages to ``8_grt``. It is the first arrangement
tried: two columns of four memories whose channels line up in two streets, W4 beside C,
core 1,979.04 x 1,239.84 um, die 2,524,030 um2.

Placement
---------

Timing is the placed estimate at the slow corner, with the scan flops swapped in, the
clock gates, 5% derates and 250 ps setup uncertainty, and an ideal clock. The worst
setup path is the read of W4, as the SRAM reads are in the frozen outline (0.949 ns
there). Hold misses lie only at the SRAM inputs, which are repaired after the clock
tree.

===========================  ===============  ===============
Figure (``placed.rpt``)      Frozen outline   Compact outline
===========================  ===============  ===============
worst setup slack            +0.949 ns        +0.945 ns
worst SRAM input hold        -0.692 ns        -0.692 ns
core cell density            31.4%            49.1%
central column density       35.9%            49.4%
densest channel              48.7% (D)        50.6% (A)
global-route overflow        17               41
estimated wire length        2,644,329 um     2,833,694 um
tightest gcell area          96%              105%
===========================  ===============  ===============

Every region lies between 46.9% and 50.6%, below the 60% of the plan, because the
placer spread the filter into the channel mouths as the review asked (finding CR1).
The central column holds 244,743 um2, the channels 333,706 um2.

::

    region    cells um2   rows um2  density   overflow
    A             91564     180885    50.6%          2
    B             77615     160128    48.5%          3
    D             89463     180885    49.5%          4
    E             75064     160128    46.9%          6
    central      244743     495316    49.4%          9
    core         580432    1181829    49.1%         41

.. image:: ../doc/figures/compact_placement.png
   :width: 600

The picture (``make OUTLINE=compact placement-picture``) shows the placed cells, the
channels and, in red, the gcells over capacity from ``placed_overflow.rpt``. The 41
edges are one track over each, and every one has free tracks left. Two kinds stand
out. Over W1 and W2 (x 223 to 317 um) TopMetal1 is one track short where the word that
W1 returns climbs from channel A to W2's inputs in channel B, across both macros, since
only Metal5 and TopMetal1 pass over them. The rest are single Metal1 edges in the
channels and the central column, at the pins of dense cells. The frozen outline has
the same two kinds over its W1 and W2, with the same W1 to W2 word, and routed without
a violation. Nothing in the placement pointed to a change of the floorplan or the
settings, so the flow went on.

Clock tree, repair and global route
-----------------------------------

=================================  ===============  ===============
Figure                             Frozen outline   Compact outline
=================================  ===============  ===============
setup before repair (``grt.rpt``)  +1.026 ns        +0.798 ns
hold before repair                 -0.055 ns        -0.122 ns
setup after global route, slow     not kept         +0.799 ns
hold after global route, fast      not kept         +0.100 ns
overflow after repair              8                16
cells, without fill                34,320           33,907
=================================  ===============  ===============

The 16 edges left after repair are again one track over: four in the tap lanes of the
central column (x 965 to 979 um, y 986 to 1,022 um), four over W1 on the W1 to W2 word
(``u_linebuf.port[1].word_capture[2].captured[25]``), and seven over W2 at its address
and control pins, on a net of the shared line-buffer address. With timing met and
every edge short of a single track, the detailed route was started.

Route
-----

The detailed route ended with no violation, and the routed ECO found nothing to fix
(``eco.rpt``: "nothing to fix: the routed database is kept as it is"). At the slow
corner the worst setup slack is +0.731 ns and the worst hold +0.208 ns, at the fast
corner hold is +0.065 ns (``route.rpt``). The routed picture stands in the
Specification, "Compact outline".

=================================  ===============  ===============
Routed figure                      Frozen outline   Compact outline
=================================  ===============  ===============
router violations                  0                0
worst setup, slow                  +1.051 ns        +0.731 ns
worst hold, fast                   +0.057 ns        +0.065 ns
TopMetal1 wire                     94,150 um        71,583 um
cell area                          620,264 um2      616,686 um2
=================================  ===============  ===============

The frozen column is the frozen outline's own ``route.rpt``, rebuilt on the same
commit. The compact outline's worst setup path is the W1 to W2 word. It starts at
the frame column counter ``u_frame.f_col[1]``, selects the word in channel A, and its
last gate (``u_linebuf._05856_``, an ``sg13g2_o21ai_1`` at x 388 um, y 431 um) drives
0.162 pF across W1 and W2 to the launch register of W2 in channel B (y 854 um), which
takes 2.0 ns because no buffer can stand over the macros. It meets timing by 0.733 ns
(an openroad session on the final DEF and the views' slow SPEF). The SRAM reads, the
worst paths of the frozen outline, keep 1.016 ns or more (``func_slow_sram_read.rpt`` of
the views).
