Runs
====

Every run that decided something, newest last. Timing is at the slow corner (1.08 V,
125 C) with 5% derates and 250 ps setup uncertainty. Placed runs have an ideal clock
and wires estimated from placement, so their slack is an estimate. Overflow is the
global router's estimate after placement, summed over gcells and layers. Area is the
core area.

=========  ====================  =========  =========  ========  =========  ==========  =====  ===========  ==================================
Commit     Run                   Stage      WNS (ns)   TNS (ns)  Hold (ns)  Overflow    DRC    Area (mm2)   Record
=========  ====================  =========  =========  ========  =========  ==========  =====  ===========  ==================================
(RTL of    synthesis 13, 21 and  synthesis  +0.05      0.000     not run    n/a         n/a    n/a          ``synthesis.rst``
13:54)     25 taps                          (est.)
(RTL of    placement trial,      global     +0.684     0.000     -0.687     104         not    3.097        ``placement_trial.rst``
13:54)     21 taps               placement                                              run
4247ecd    placement, 25 taps    global     +0.645     0.000     -0.711     49          not    3.158        ``placement_25_taps.rst``
                                 placement                                              run
3f8159c    placement, 25 taps,   global     +0.949     0.000     -0.692     17          not    3.122        ``placement_25_taps.rst``
           gated SRAM capture    placement                                              run
3a12536    clock tree, buffers   clock      +1.060     0.000     -0.771     n/a         n/a    3.122        ``clock_tree.rst``
           160 um apart          tree
3a12536    clock tree, builder   clock      +0.985     0.000     -0.706     n/a         n/a    3.122        ``clock_tree.rst``
           spaces buffers        tree
3a12536    first route           detailed   +0.977     0.000     -0.007     15          0      3.122        ``first_route.rst``
                                 route                           (fast)
3a12536    route with port       detailed   +0.980     0.000     +0.059     6           0      3.122        ``first_route.rst``,
           buffers               route                           (fast)                                     ``scan_chains.rst``
3a12536    clock tree for both   detailed   +0.970     0.000     +0.021     5           0      3.122        ``eco.rst``
           corners, routed       route                           (fast)
3a12536    ECO, hold target      routed     +0.970     0.000     +0.054     n/a         0      3.122        ``eco.rst``
           0.05 ns               ECO                             (fast)
=========  ====================  =========  =========  ========  =========  ==========  =====  ===========  ==================================

WNS is the worst setup slack, met where it is positive, and TNS the sum of negative
slacks. The synthesis row gives the estimate of the synthesis tool at 21 taps, the
worse of 21 and 25 (``synthesis.rst``). Up to the clock tree, hold is the worst hold slack before any hold repair, and every
hold miss lies at the SRAM data, address and control inputs, which are repaired after
the clock tree. Routed runs give the worst hold slack over the slow and fast corners,
timed on the extracted layout, and their overflow is the global router's count of
tracks over the adjusted capacity, each with free tracks left. DRC is the detailed
router's count of violations. The kit's DRC deck and LVS also passed on the GDS of
the route with port buffers and of the ECO's layout, without the density rules.

Later rows
----------

=========  ====================  =========  =========  ========  =========  ==========  =====  ===========  ==================================
Commit     Run                   Stage      WNS (ns)   TNS (ns)  Hold (ns)  Overflow    DRC    Area (mm2)   Record
=========  ====================  =========  =========  ========  =========  ==========  =====  ===========  ==================================
03db146    chains end on         routed     +1.051     0.000     +0.057     8           0      3.122        ``scan_chains.rst``
           configuration                                         (fast)
           registers
e70355e    sign-off, outline     sign-off   +1.048     0.000     +0.080     8           0      3.122        ``signoff.rst``
           fixed at freeze                                       (fast)
8899fa6    sign-off, supply fed  sign-off   +1.048     0.000     +0.080     8           0      3.122        ``signoff.rst``,
           at 280 points a net                                   (fast)                                     ``antenna_density_ir.rst``
ab0fa33    recording run, die    sign-off   +1.048     0.000     +0.080     8           0      3.122        ``closure.rst``
           area goal, faults                                     (fast)
76944ed    release run from an   sign-off   +1.048     0.000     +0.080     8           0      3.122        ``signoff.rst``,
           empty build folder                                    (fast)                                     ``timing_reports.rst``
52b294f    release 1.0, the      sign-off   +1.048     0.000     +0.080     8           0      3.122        ``signoff.rst``
           same from empty                                       (fast)
89c1049    frozen outline after  sign-off   +1.048     0.000     +0.080     8           0      3.122        ``signoff.rst``
           its settings moved                                    (fast)
161da8b    compact outline       global     +0.945     0.000     -0.692     41          not    2.454        ``compact_floorplan.rst``
                                 placement                                              run
161da8b    compact outline       global     +0.799     0.000     +0.100     16          n/a    2.454        ``compact_floorplan.rst``
                                 route                           (fast)
161da8b    compact outline       detailed   +0.731     0.000     +0.065     16          0      2.454        ``compact_floorplan.rst``
                                 route                           (fast)
5fe5bdb    compact outline       sign-off   +0.791     0.000     +0.060     16          0      2.454        ``signoff.rst``
           sign-off                                              (fast)
ae4ea61    release 2.0, frozen   sign-off   +1.048     0.000     +0.080     8           0      3.122        ``signoff.rst``
           outline from empty                                    (fast)
ae4ea61    release 2.0, compact  sign-off   +0.791     0.000     +0.060     16          0      2.454        ``signoff.rst``
           outline from empty                                    (fast)
e3a4aaf    release 2.1,          ECO        +0.731     0.000     +0.064     n/a         0      2.454        ``functional_eco.rst``
           functional ECO                                        (fast)
5812e0c    release 2.1 sign-off  sign-off   +0.791     0.000     +0.060     n/a         0      2.454        ``signoff.rst``,
           (``dpf_eco``)                                         (fast)                                     ``functional_eco.rst``
168f997    120 frames/s trial,   global     -0.361     -385.071  -0.635     69          not    2.454        ``speed_grade.rst``
           7.014 ns              placement                                              run
168f997    120 frames/s trial,   clock      -0.381     -326.070  -0.369     n/a         n/a    2.454        ``speed_grade.rst``
           first tree            tree                            (fast)
before     SRAMs 0.60 ns before  global     -0.150     -5.244    +0.100     5           n/a    2.454        ``speed_grade.rst``
5430645    the capture mean      route                           (fast)
before     0.70 ns before the    global     +0.280     0.000     +0.003     1           n/a    2.454        ``speed_grade.rst``
5430645    earliest capture      route                           (fast)
before     launch registers in   global     -0.113     -0.258    +0.028     93          n/a    2.454        ``speed_grade.rst``
5430645    pin-edge strips       route                           (fast)
5430645    pin-edge buffers      ECO        +0.104     0.000     +0.059     7           0      2.454        ``speed_grade.rst``
                                                                 (fast)
e3b0a7e    release 2.0's pins,   ECO        +0.073     0.000     +0.054     3           0      2.454        ``speed_grade.rst``
           grade's margins                                       (fast)
b709df4    release 3.0 sign-off  sign-off   +0.117     0.000     +0.077     3           0      2.454        ``signoff.rst``,
           (``dpf_120fps``)                                      (fast)                                     ``speed_grade.rst``
dcd7930    release 3.1, spares   global     -0.361     -384.518  -0.661     37          not    2.454        ``spares.rst``
           placed                placement                                              run
dcd7930    release 3.1, first    sign-off   +0.188     0.000     +0.087     n/a         0      2.454        ``spares.rst``
           layout                                                (fast)
774df39    release 3.1, kept     sign-off   +0.117     0.000     +0.070     6           0      2.454        ``signoff.rst``,
           layout                                                (fast)                                     ``spares.rst``
           (``dpf_spares``)
cb2d7a4    release 3.1 from      sign-off   +0.117     0.000     +0.070     6           0      2.454        ``signoff.rst``
           empty, five                                           (fast)
           configurations
none       release 3.2, first    sign-off   +0.117     0.000     +0.070     n/a         0      2.454        ``metal_eco.rst``
           layout, nine masks                                    (fast)
30e07b4    release 3.2, kept     sign-off   +0.117     0.000     +0.070     n/a         0      2.454        ``signoff.rst``,
           layout, seven masks                                   (fast)                                     ``metal_eco.rst``
           (``dpf_metal``)
9b3595e    release 3.2 from      sign-off   +0.117     0.000     +0.070     n/a         0      2.454        ``signoff.rst``
           empty, stopped:                                       (fast)
           faults not planted
00cd395    release 3.2 from      sign-off   +0.117     0.000     +0.070     n/a         0      2.454        ``signoff.rst``
           empty, six                                            (fast)
           configurations
0eea67d    release 4.0, first    sign-off   +0.163     0.000     +0.091     n/a         0      2.454        ``signoff.rst``,
           layout                                                (fast)                                     ``power.rst``
           (``dpf_power``)
d291a4e    release 4.0, kept     global     +0.289     0.000     +0.079     92          not    2.454        ``power.rst``
           layout, global route  route                           (fast)                 run
d291a4e    release 4.0 record    sign-off   +0.163     0.000     +0.091     n/a         0      2.454        ``signoff.rst``,
           run, 82.65 mW                                         (fast)                                     ``power.rst``
bd4e66d    release 4.0 from      sign-off   +0.163     0.000     +0.091     n/a         0      2.454        ``signoff.rst``
           empty, seven                                          (fast)
           configurations
(trial     release 5.0 trial,    detailed   +0.822     0.000     +0.038     0           0      4.588        ``hd_layout.rst``
netlist)   hand-made deep        route                           (fast)
           memories
21a620e    release 5.0, first    global     +0.140     0.000     -0.719     19          not    4.590        ``hd_layout.rst``
           placement             placement                                              run
21a620e    release 5.0, routed   detailed   +0.838     0.000     +0.050     0           0      4.590        ``hd_layout.rst``
           with ECO              route                           (fast)
1ed3d36    release 5.0 record    sign-off   +0.837     0.000     +0.071     n/a         0      4.590        ``signoff.rst``,
           run, 78.41 mW                                         (fast)                                     ``hd_layout.rst``
ec6c1b7    release 5.0 from      sign-off   +0.837     0.000     +0.071     n/a         0      4.590        ``signoff.rst``
           empty, eight                                          (fast)
           configurations
(before    release 6.0 trial,    detailed   +0.164     0.000     +0.061     6           0      4.590        ``hd60_layout.rst``
462cd1a)   chain of eight, no    route                           (fast)
           repeater
462cd1a    release 6.0, first    global     -1.356     -1356.0   -0.700     68          not    4.590        ``hd60_layout.rst``
           placement, ideal      placement                                              run
           clock
462cd1a    release 6.0, chain    detailed   +0.155     0.000     +0.069     5           0      4.590        ``hd60_layout.rst``
           of nine, routed       route                           (fast)
462cd1a    release 6.0 record    sign-off   +0.232     0.000     +0.107     n/a         0      4.590        ``signoff.rst``,
           run, VDD drop                                         (fast)                                     ``hd60_layout.rst``
           0.104%
02bbba3    release 6.0, rail-    detailed   +0.177     0.000     +0.067     2           0      4.590        ``hd60_layout.rst``
           end pair, routed      route                           (fast)
02bbba3    release 6.0 grid,     sign-off   +0.261     0.000     +0.116     n/a         n/a    4.590        ``signoff.rst``,
           drop and timing                                       (fast)                                     ``hd60_layout.rst``
           checks
=========  ====================  =========  =========  ========  =========  ==========  =====  ===========  ==================================
