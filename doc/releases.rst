Releases
========

``dpf`` is one design, the depth post-filter, released as four products: a 1280 x 800
image at 100 frames/s at 118.8 MHz (releases 1.0, 2.0 and 2.1), the same image at 120
frames/s at 142.56 MHz (releases 3.0 to 4.0), and a 1920 x 1080 image with 1024-word
memories at 50 frames/s at 118.8 MHz (release 5.0) and at 60 frames/s at 142.56 MHz
(release 6.0). Each release keeps the sources of the one before it and adds an
outline, a patch or a scripted stage on an earlier database, so that make rebuilds every
release from one checkout. Every release below is signed off: ``make signoff`` from an
empty build folder on its release commit gave SIGNOFF PASS for it and for every release
before it. The run records are in ``runs/``, and each figure names the run or check that
gave it.

Releases 1.0 and 2.0
--------------------

.. image:: figures/layout.png
   :width: 480

The picture shows the routed block of release 1.0: the line buffers W0 to W4 in the
west column, H0, H1 and C of hole fill in the east column, and the filter between them,
with the routing on Metal2 (blue), Metal3 (green) and Metal4 (orange). ``make
layout-picture`` draws it from the final GDS. Release 2.0 is the same design in a
compact outline of 79% of that die, with four memories in each column (Specification,
"Compact outline", where its picture stands).

Release 1.0 is signed off. On the release commit ``52b294f``, ``make signoff`` from an
empty build folder rebuilt the block from synthesis to GDS, and the sign-off command gave
SIGNOFF PASS in the modes ``func`` and ``shift`` at the slow, typical and fast corners,
with DRC and LVS clean, the die-area goal met and every fault of the review caught.
Every one of the block's own checks passed. The same run on commit ``76944ed``, whose
design files are the same, gave the same figures. The runs are recorded in
``runs/signoff.rst``, and every figure of its column below comes from them.

Release 2.0 builds the same RTL, testbench and constraints in the compact outline
(``make OUTLINE=compact``), with its own sign-off configuration ``dpf_compact``, and is
signed off as well. On its release commit ``ae4ea61``, ``make signoff`` from an empty
build folder rebuilt both outlines, and the sign-off command gave SIGNOFF PASS for
``dpf`` and for ``dpf_compact``, each in both modes at three corners with DRC and LVS
clean and its die-area goal met. Every own check passed on both layouts, and the
frozen outline's ``final.def`` came out byte for byte equal to release 1.0's
(``runs/signoff.rst``). The figures of its column come from that run.

=============================  ======================  ==============================  ==============================  ========================
Target                         Required                Release 1.0 (frozen outline)    Release 2.0 (compact outline)   From
=============================  ======================  ==============================  ==============================  ========================
clock, slow corner (1.08 V,    8.417 ns (118.8 MHz)    setup slack +1.048 ns, SRAM     setup slack +0.791 ns, W1 to    sign-off ``slack``
125 C)                                                 read of H0                      W2 word
hold, slow and fast corners    slack at least 0        +0.230 ns slow, +0.080 ns fast  +0.195 ns slow, +0.060 ns fast  sign-off ``slack``
uncertainty                    setup 250 ps, hold      applied in both modes           applied in both modes           sign-off ``sdc``
                               50 ps
input delay                    3.4 ns                  setup slack +2.857 ns at slow,  setup slack +2.910 ns at slow,  timing reports
                                                       hold +0.081 ns at fast          hold +0.094 ns at fast          ``func_*_inputs``
output delay                   4.2 ns                  setup slack +2.153 ns at slow,  setup slack +2.422 ns at slow,  sign-off ``slack``
                                                       hold +0.202 ns at fast          hold +0.171 ns at fast
port-register skew             at most 0.5 ns          0.151 ns slow, 0.066 ns fast    0.105 ns slow, 0.061 ns fast    sign-off ``clocks``
modes                          functional and scan     ``func`` and ``shift`` met at   ``func`` and ``shift`` met at   sign-off ``slack``
                               shift                   three corners (36 items)        three corners (36 items)
scan                           8 balanced chains,      669, 669 and 6 x 668 flops,     669, 669 and 6 x 668 flops,     ``make scan-shift``,
                               shift at 50 MHz         shift setup slack +8.038 ns     shift setup slack +8.075 ns     sign-off ``slack``
clock gating                   clock gating            50 gates, 5,036 of 5,346 flops  the same                        ``make clock-tree``
                                                       behind them (94.2%)
outline                        rectangle, 1.2 to 1.6,  die 2,132.64 x 1,500.66 um,     die 1,999.20 x 1,262.52 um,     ``make outline``
                               56% at freeze           1.421; core 1.429, 56.0% at     1.584; core 1.596, 71.3% at
                                                       the floorplan, 58.3% routed     the floorplan, 74.1% routed
die area                       at most 3,201,000 um2   3,200,368 um2                   2,524,030 um2                   sign-off ``goals``
                               (1.0), 2,560,000 um2
                               (2.0)
pins                           input west, output      every signal pin on its side    every signal pin on its side    ``make outline``
                               east, clock, reset and
                               scan south
layers                         Metal1 to TopMetal1     no net above TopMetal1,         no net above TopMetal1,         sign-off ``routing``,
                                                       nothing on TopMetal2            nothing on TopMetal2            ``make topmetal2``
static IR drop                 3% per rail             0.047% on VDD, 0.086% on VSS    0.068% on VDD, 0.067% on VSS    sign-off ``ir``
weight stage                   one cycle from window   4,320 register pairs, each one  4,320 register pairs, each one  ``make weight-stage``
                               to weight register      cycle, worst slack +1.153 ns    cycle, worst slack +1.027 ns
throughput                     1280 x 800 at 100       105.68 Mpixel/s against 102.4   105.68 Mpixel/s                 sign-off ``goals``
                               frames/s
cells                          about 27,500 at 25      27,517 synthesized, 26,697      the same netlist; 33,908 in     sign-off ``size``
                               taps                    without buffers and ties;       the layout
                                                       34,320 in the layout
=============================  ======================  ==============================  ==============================  ========================

The RTL is frozen at commit ``63f075c``. The sign-off command's ``record`` check held
each run's main figures within 2% of ``runs/signoff.csv``, under ``dpf`` and
``dpf_compact``.

The compact outline beside the frozen one, from the same two sign-off runs and the
global route after repair (``runs/compact_floorplan.rst``):

=======================================  ======================  ======================
Figure                                   Release 1.0             Release 2.0
=======================================  ======================  ======================
die                                      2,132.64 x 1,500.66 um  1,999.20 x 1,262.52 um
core                                     2,112.48 x 1,477.98 um  1,979.04 x 1,239.84 um
die area                                 3,200,368 um2           2,524,030 um2 (78.9%)
cells and macros over the core,          56.0%, 58.3%            71.3%, 74.1%
floorplan and routed
cells over the core beside the macros    29.7%, 33.7%            46.7%, 52.5%
and their halos, floorplan and routed
routed wire length                       2,120,437 um            2,193,165 um
power, typical corner, workload          78.01 mW                78.45 mW
worst setup slack, slow                  +1.048 ns               +0.791 ns
worst hold slack, fast                   +0.080 ns               +0.060 ns
global-route overflow after repair       8                       16
=======================================  ======================  ======================

Version 1.0 is commit ``52b294f``. ``make signoff`` from an empty build folder on that
commit gave SIGNOFF PASS, and the release bars (``signoff run signoff/dpf.toml
--release``) passed on its build (``runs/signoff.rst``). Its outline stays buildable
from the current sources with ``make`` (``OUTLINE=frozen`` is the default), and rebuilds
to the same ``final.def``.

Version 2.0 is commit ``ae4ea61``. ``make signoff`` from an empty build folder on that
commit gave SIGNOFF PASS for both outlines, and the release bars of the compact outline
(``signoff run signoff/dpf_compact.toml --release``) passed on its build
(``runs/signoff.rst``).

Release 2.1
-----------

Release 2.1 is release 2.0's layout with a functional ECO (Specification, "Functional
ECO"). It changes one thing at the ports: an output pixel whose disparity is 0 now
leaves with confidence 0 in every bypass setting, where releases 1.0 and 2.0 passed an
invalid input pixel's confidence through with hole fill bypassed (Interface, "Output
beats"). The RTL, testbench, cases and constraints stay as released. The change is a
set of patches in ``eco/``, which make applies to copies under ``build/eco``, and a
scripted stage on release 2.0's routed database, which make rebuilds
(``runs/functional_eco.rst``). It signs off with its own configuration ``dpf_eco``.
On its release commit ``4d9380b``, ``make signoff`` from an empty build folder gave
SIGNOFF PASS for ``dpf``, ``dpf_compact`` and ``dpf_eco``, every own check passed on all
three layouts, and both released ``final.def`` came out byte for byte as released
(``runs/signoff.rst``). The figures below come from that run, and equal those of the
earlier ``--record`` run of ``dpf_eco`` on commit ``5812e0c``.

=============================  ======================  ==============================  ==============================
Figure                         Target                  Release 2.0                     Release 2.1
=============================  ======================  ==============================  ==============================
confidence of an output        0 in every bypass       the input's, with hole fill     0 (``eco_invalid``, every
pixel of disparity 0           setting                 bypassed                        bench run's check)
cells added, removed, moved,   at most 8, 0, 0, 0      n/a                             8, 0, 0, 0
resized
nets rerouted                  at most 32              n/a                             26 (24 changed, 2 neighbours,
                                                                                       no clock or port net)
setup slack, slow              at least +0.781 ns      +0.791 ns                       +0.791 ns, W1 to W2 word
hold slack, fast               at least +0.050 ns      +0.060 ns                       +0.060 ns
output delay, setup and hold   4.2 ns                  +2.422 ns slow, +0.171 ns fast  +2.422 ns slow, +0.176 ns fast
port-register skew             at most 0.5 ns          0.105 ns slow, 0.061 ns fast    0.105 ns slow, 0.061 ns fast
static IR drop                 3% per rail             0.068% VDD, 0.067% VSS          0.068% VDD, 0.067% VSS
power, typical corner          none                    78.45 mW                        78.45 mW
cells in the layout            none                    33,908                          33,916
die                            at most 2,560,000 um2   2,524,030 um2                   2,524,030 um2
=============================  ======================  ==============================  ==============================

The counts come from the sign-off command's ``frozen`` check against the rebuilt
release 2.0 database, the wiring from ``make OUTLINE=eco eco-wires``, and the cells in
the layout from the sign-off command's ``size`` check (placed cells, without fill) in
the release 2.1 run, as in the table above. The final stage's own report counts one
cell more in each layout. The ECO's own targets are derived in the specification.

Version 2.1 is commit ``4d9380b``. ``make signoff`` from an empty build folder on that
commit gave SIGNOFF PASS for all three configurations, and the release bars of the ECO
(``signoff run signoff/dpf_eco.toml --release``) passed on its build
(``runs/signoff.rst``). The commits after it change only documents and run records.
``make eco`` rebuilds release 2.0's database and applies the ECO, and ``make
OUTLINE=eco views`` builds release 2.1's views in ``build/views_eco/``. Integration
("Release 2.1") says which views the chip replaces.

Release 3.0
-----------

Release 3.0 is the 120 frames/s grade, release 2.1's function at 142.56 MHz for the
camera's 120 frames/s mode (Specification, "120 frames/s grade"). It is release 2.1's
patched RTL, testbench and cases,
synthesized and laid out again for 7.014 ns in the compact outline, with release 2.0's
pins taken over shape for shape (``make OUTLINE=120fps``, ``runs/speed_grade.rst``). The
memory read, which no cell can shorten, is closed by clocking each SRAM 0.70 ns or more
ahead of its earliest capture register, built into the clock tree. The grade signs off
with its own configuration ``dpf_120fps``, whose ``[frozen]`` comparison with the rebuilt
release 2.0 database holds the ports, pins, pin order and outline. The figures below
come from its sign-off run with ``--record``, and the release run on commit ``b709df4`` gave
the same (``runs/signoff.rst``). Release 2.1's come from its release run.

=============================  ======================  ==============================  ==============================
Target                         Required at 7.014 ns    Release 2.1 (at 8.417 ns)       Release 3.0 (at 7.014 ns)
=============================  ======================  ==============================  ==============================
clock, slow corner             7.014 ns (142.56 MHz)   setup slack +0.791 ns           setup slack +0.117 ns, weight
                                                                                       stage
hold, slow and fast corners    slack at least 0        +0.195 ns slow, +0.060 ns fast  +0.212 ns slow, +0.077 ns fast
input delay                    3.4 ns                  setup slack +2.911 ns at slow,  setup slack +1.608 ns at slow,
                                                       hold +0.094 ns at fast          hold +0.094 ns at fast
output delay                   4.2 ns                  setup slack +2.422 ns at slow,  setup slack +1.154 ns at slow,
                                                       hold +0.176 ns at fast          hold +0.158 ns at fast
port-register skew             at most 0.5 ns          0.105 ns slow, 0.061 ns fast    0.105 ns slow, 0.039 ns fast
scan                           8 balanced chains,      669, 669 and 6 x 668 flops,     669, 669 and 6 x 668 flops,
                               shift at 50 MHz         shift setup +8.075 ns           shift setup +8.019 ns
clock gating                   clock gating            50 gates, 94.2% of flops        50 gates, 5,036 of 5,346 flops
                                                                                       (94.2%)
SRAM clock offset              0.50 to 1.00 ns at      none                            0.75 to 0.92 ns slow, 0.47 to
                               slow (plan)                                             0.57 ns typical, 0.30 to
                                                                                       0.37 ns fast
outline and die                release 2.0's, at most  1,999.20 x 1,262.52 um,         the same, 2,524,030 um2
                               2,560,000 um2           2,524,030 um2
pins                           release 2.0's           release 2.0's                   equal in layer, place, size and
                                                                                       order (sign-off ``frozen``,
                                                                                       ``make lef-compare``)
layers                         Metal1 to TopMetal1     nothing on TopMetal2            nothing on TopMetal2
static IR drop                 3% per rail (0.1%       0.068% VDD, 0.067% VSS          0.080% VDD, 0.077% VSS
                               block share)
weight stage                   one cycle               worst slack +1.028 ns           4,320 pairs, each one cycle,
                                                                                       worst slack +0.073 ns
throughput                     122.88 Mpixel/s         105.68 Mpixel/s                 126.82 Mpixel/s
                               (1280 x 800 at 120
                               frames/s)
power, typical corner,         none                    78.45 mW at 118.8 MHz           94.19 mW at 142.56 MHz
workload
cells                          none                    27,542 synthesized, 33,916 in   27,516 synthesized, 33,633 in
                                                       the layout                      the layout
=============================  ======================  ==============================  ==============================

The figures come from the sign-off command (``slack``, ``clocks``, ``ir``, ``power``,
``goals``, ``size``, ``frozen``), the timing reports of the views (inputs), and the
block's own checks (``make OUTLINE=120fps clock-tree``, ``weight-stage``, ``scan-shift``,
``topmetal2``, ``lef-compare``). The weight-stage check times its register pairs on the
flow's extracted wires, and the sign-off command on its own extraction, which is why the
two worst slacks of the same path differ.

Version 3.0 is commit ``b709df4``. ``make signoff`` from an empty build folder on that
commit gave SIGNOFF PASS for all four configurations (``dpf``, ``dpf_compact``,
``dpf_eco`` and ``dpf_120fps``), every own check passed on all four layouts, and the
three released ``final.def`` came out byte for byte as released. The release bars of the
grade (``signoff run signoff/dpf_120fps.toml --release``) passed on its build
(``runs/signoff.rst``). The commits after it change only documents and run records.
``make OUTLINE=120fps route gds`` rebuilds the grade, and ``make OUTLINE=120fps views``
builds its views in ``build/views_120fps/``. Integration ("Release 3.0") says which views
the chip replaces.

Release 3.1
-----------

Release 3.1 lays out release 3.0's netlist again in the same outline and pins, with 558
spare cells for metal-only changes in 62 clusters placed after global placement
(Specification, "Spare cells and scan capture"), and adds the mode ``capture``
on the tester's 50 MHz clock, in which ``scan_en`` is timed from its port with 8.0 ns
outside the block (``make OUTLINE=spares``, ``runs/spares.rst``). It signs off with its
own configuration ``dpf_spares`` in ``func``, ``shift`` and ``capture``. The figures
below come from its sign-off run with ``--record`` on the scripts of commit
``774df39``, and the release run on commit ``cb2d7a4`` gave the same
(``runs/signoff.rst``). Release 3.0's come from its release run.

=============================  ======================  ==============================  ==============================
Target                         Required                Release 3.0                     Release 3.1
=============================  ======================  ==============================  ==============================
clock, slow corner             7.014 ns (142.56 MHz)   setup slack +0.117 ns, weight   setup slack +0.117 ns, weight
                                                       stage                           stage
hold, slow and fast corners    slack at least 0        +0.212 ns slow, +0.077 ns fast  +0.252 ns slow, +0.070 ns fast
input and output delay         3.4 ns, 4.2 ns          output setup +1.154 ns slow,    output setup +1.011 ns slow,
                                                       hold +0.158 ns fast             hold +0.157 ns fast
port-register skew             at most 0.5 ns          0.105 ns slow                   0.129 ns slow
modes                          func, shift, capture    ``func`` and ``shift``; no      all three at three corners
                               (3.1)                   capture mode
capture, tester clock          20 ns, ``scan_en``      not timed                       setup +3.940 ns slow, hold
                               8.0 ns outside                                          +0.070 ns fast
``scan_en`` in capture         setup and hold at       not timed                       setup +3.996 ns slow, hold
                               every scan flop and                                     +0.589 ns fast (+0.951 ns at
                               clock gate                                              the clock gates)
scan                           8 balanced chains,      669, 669 and 6 x 668 flops,     669, 669 and 6 x 668 flops,
                               shift at 50 MHz         shift setup +8.019 ns           shift setup +8.068 ns; spare
                                                                                       flops on none
spare cells                    about 1.5% of the       none                            558 (1.7%) in 62 clusters,
                               cells, clusters                                         and 248 tie cells
farthest register from a       about 150 um            n/a                             145.3 um
cluster
SRAM clock offset              0.50 to 1.00 ns slow    0.75 to 0.92 ns                 0.76 to 0.93 ns
outline, die and pins          release 2.0's           the same, 2,524,030 um2         the same, 2,524,030 um2
                                                                                       (sign-off ``frozen``)
static IR drop                 3% per rail (0.1%       0.080% VDD, 0.077% VSS          0.064% VDD, 0.089% VSS
                               block share)
weight stage                   one cycle               worst slack +0.073 ns           worst slack +0.067 ns
throughput                     122.88 Mpixel/s         126.82 Mpixel/s                 126.82 Mpixel/s
power, typical corner,         none                    94.19 mW at 142.56 MHz          94.77 mW at 142.56 MHz
workload
cells in the layout            none                    33,633                          34,926
=============================  ======================  ==============================  ==============================

The figures come from the sign-off command (``slack``, ``clocks``, ``ir``, ``power``,
``goals``, ``size``, ``frozen``), the capture timing reports of the views (``scan_en``)
and the block's own checks (``make OUTLINE=spares spare-check``, ``clock-tree``,
``weight-stage``, ``scan-shift``). The weight-stage check uses the flow's extraction.

Version 3.1 is commit ``cb2d7a4``. ``make signoff`` from an empty build folder on that
commit gave SIGNOFF PASS for all five configurations (``dpf``, ``dpf_compact``,
``dpf_eco``, ``dpf_120fps`` and ``dpf_spares``), every own check passed on all five
layouts, and the four released ``final.def`` came out byte for byte as released. The
release bars of release 3.1 (``signoff run signoff/dpf_spares.toml --release``) passed
on its build (``runs/signoff.rst``). The commits after it change only documents and run
records. ``make OUTLINE=spares route gds`` rebuilds release 3.1, and ``make
OUTLINE=spares views`` builds its views in ``build/views_spares/``. Integration
("Release 3.1") says which views the chip replaces.

Release 3.2
-----------

Release 3.2 is release 3.1's layout with a metal-only change made from three of its spare
cells (Specification, "Metal-only ECO (release 3.2)"). It changes one thing at the ports: a configuration beat taken while a frame is
in progress is malformed input, and ``frame_error`` pulses three cycles later (Interface,
"Malformed input"). The RTL, bench and cases of release 2.1 stay as they are, and the
change is a set of patches in ``eco/metal`` that make applies to copies under
``build/metal``. It is made on release 3.1's routed database, rebuilt by make and
checked against the released ``final.def``, by a scripted stage that connects an
inverter, a NOR and a multiplexer of spare cluster 09 to the frame unit's error register
and routes only the nine changed nets with every other net held (``make OUTLINE=metal``,
``runs/metal_eco.rst``). It signs off with its own configuration ``dpf_metal`` in
``func``, ``shift`` and ``capture``, whose ``[frozen]`` comparison with release 3.1's
database keeps the base layers, clock tree, ports, pins, pin order and outline. The
figures below come from its sign-off run with ``--record`` and its own checks
(``runs/signoff.rst``, ``runs/metal_eco.rst``), and the release run on commit
``00cd395`` gave the same.

=============================  ======================  ==============================  ==============================
Target                         Required                Release 3.1                     Release 3.2
=============================  ======================  ==============================  ==============================
configuration beat while a     ``frame_error`` in      no pulse                        pulse in cycle t + 3
frame is in progress (3.2)     cycle t + 3                                             (``metal_config`` on the RTL
                                                                                       and the routed netlist)
cells added, removed, moved,   0, 0, 0, 0              n/a                             0, 0, 0, 0
resized
nets rerouted                  at most 9               n/a                             9, no other net touched
                                                                                       (``eco-wires``)
masks changed                  metal and via layers    n/a                             7: Metal1 to Metal4, Via1 to
                               only                                                    Via3 (``mask-compare``)
base layers, clock tree,       unchanged               n/a                             0 changes (sign-off
ports, pins, outline                                                                   ``frozen``)
clock, slow corner             7.014 ns (142.56 MHz)   setup slack +0.117 ns, weight   setup slack +0.117 ns, weight
                                                       stage                           stage; changed paths +0.566 ns
hold, slow and fast corners    slack at least 0        +0.252 ns slow, +0.070 ns fast  +0.252 ns slow, +0.070 ns fast;
                                                                                       changed paths +0.217 ns fast
capture, tester clock          20 ns, ``scan_en``      setup +3.940 ns slow, hold      setup +3.940 ns slow, hold
                               8.0 ns outside          +0.070 ns fast                  +0.070 ns fast
output delay                   4.2 ns                  setup +1.011 ns slow, hold      setup +1.010 ns slow, hold
                                                       +0.157 ns fast                  +0.157 ns fast
port-register skew             at most 0.5 ns          0.129 ns slow                   0.129 ns slow
spare cells                    n/a                     558 in 62 clusters              555 free, 3 used in cluster 09
scan                           8 balanced chains,      669, 669 and 6 x 668 flops      the same chains; capture of the
                               shift at 50 MHz                                         changed register in nine
                                                                                       loaded states
                                                                                       (``capture-test``)
static IR drop                 3% per rail             0.064% VDD, 0.089% VSS          0.064% VDD, 0.089% VSS
weight stage                   one cycle               worst slack +0.067 ns           worst slack +0.067 ns
throughput                     122.88 Mpixel/s         126.82 Mpixel/s                 126.82 Mpixel/s
power, typical corner,         none                    94.77 mW at 142.56 MHz          94.77 mW at 142.56 MHz
workload
cells in the layout            none                    34,926                          34,926
=============================  ======================  ==============================  ==============================

The figures come from the sign-off command (``slack``, ``clocks``, ``ir``, ``power``,
``goals``, ``frozen``), the changed paths' report of the flow's extraction (``make
OUTLINE=metal changed-paths``) and the block's own checks.

Version 3.2 is commit ``00cd395``. ``make signoff`` from an empty build folder on that
commit gave SIGNOFF PASS for all six configurations (``dpf``, ``dpf_compact``,
``dpf_eco``, ``dpf_120fps``, ``dpf_spares`` and ``dpf_metal``), every own check passed
on all six layouts, and the five released ``final.def`` came out byte for byte as
released. The release bars of release 3.2 (``signoff run signoff/dpf_metal.toml
--release``) passed on its build (``runs/signoff.rst``). The commits after it change
only documents and run records. ``make OUTLINE=metal route gds`` rebuilds release 3.2 on
release 3.1's rebuilt database, and ``make OUTLINE=metal views`` builds its views in
``build/views_metal/``. Integration ("Release 3.2") says which masks and views the chip
replaces.

Release 4.0
-----------

Release 4.0 is the grade's power release (Specification, "Power reduction (release
4.0)"): the same function, ports, outline, pins and LEF, and every target of the grade,
at no more than 86.0 mW on the same workload, where it draws 82.65 mW instead of release
3.2's 94.77 mW. It is release 3.2's patched RTL with the patch of ``eco/power`` (``make
power-sources``), synthesized and laid out again on new base layers (``make OUTLINE=power``, ``runs/power.rst``). Every window
row is written once, into the memory that holds the oldest row, and a row pointer orders
the four read words into the window, so W1 to W4 make 15 accesses in every 8 beats
instead of 24. The clock tree's leaves are ``sg13g2_buf_2``, hole fill's capture and hold
registers have clock gates of their own, and ``scan_en`` has a designed tree from its
south pin that repair leaves alone. It signs off with its own configuration
``dpf_power`` in ``func``, ``shift`` and ``capture``, and is signed off: on its release
commit ``bd4e66d``, ``make signoff`` from an empty build folder gave SIGNOFF PASS for all
seven configurations with every own check passing, and the release bars passed on that
build. The figures below come from its sign-off run with ``--record`` on the layout of
commit ``d291a4e``, whose ``final.def`` the release run rebuilt byte for byte and whose
figures it gave again (``runs/signoff.rst``, ``runs/power.rst``). The layout picture is
in ``runs/power.rst``.

=============================  ======================  ==============================  ==============================
Target                         Required                Release 3.2                     Release 4.0
=============================  ======================  ==============================  ==============================
power, typical corner,         at most 86.0 mW (4.0)   94.77 mW                        82.65 mW: memories 35.86, clock
workload at 142.56 MHz                                                                 8.20, registers 27.07, other
                                                                                       cells 11.52
W1 to W4                       (plan)                  24 accesses in 8 beats,         15 accesses in 8 beats,
                                                       23.34 mW                        15.41 mW
clock, slow corner             7.014 ns (142.56 MHz)   setup slack +0.117 ns, weight   setup slack +0.163 ns, weight
                                                       stage                           stage
hold, slow and fast corners    slack at least 0        +0.252 ns slow, +0.070 ns fast  +0.278 ns slow, +0.091 ns fast
capture, tester clock          20 ns, ``scan_en``      setup +3.940 ns slow, hold      setup +8.036 ns slow, hold
                               8.0 ns outside          +0.070 ns fast                  +0.091 ns fast
``scan_en`` tree, capture,     designed from its pin   repair strings: 1,041 cells in  777 buffers in 5 levels, 2.00
slow corner                    (4.0)                   16 levels, 7.02 ns to a scan    ns to a scan flop, 2.10 ns to
                                                       flop                            a clock gate
output delay                   4.2 ns                  setup +1.010 ns slow, hold      setup +1.091 ns slow, hold
                                                       +0.157 ns fast                  +0.197 ns fast
port-register skew             at most 0.5 ns          0.129 ns slow                   0.224 ns slow
clock-pin slew, typical        at most 150 ps          55 ps                           100 ps
scan                           8 balanced chains,      669, 669 and 6 x 668 flops      5 x 671 and 3 x 670 flops,
                               shift at 50 MHz                                         shift setup +8.112 ns
spare cells                    release 3.1's rule      555 free in 62 clusters         558 in 62 clusters
SRAM clock offset              0.50 to 1.00 ns slow    0.76 to 0.93 ns                 0.77 to 0.93 ns
outline, die and pins          release 2.0's           the same, 2,524,030 um2         the same (sign-off ``frozen``,
                                                                                       ``lef-compare``)
static IR drop                 3% per rail (0.1%       0.064% VDD, 0.089% VSS          0.065% VDD, 0.119% VSS (over
                               block share)                                            the share, see open points)
weight stage                   one cycle               worst slack +0.067 ns           worst slack +0.116 ns
throughput                     122.88 Mpixel/s         126.82 Mpixel/s                 126.82 Mpixel/s
cells in the layout            none                    34,926                          34,969
=============================  ======================  ==============================  ==============================

The figures come from the sign-off command (``slack``, ``clocks``, ``ir``, ``power``,
``goals``, ``size``, ``frozen``), the views' capture reports (``scan_en``) and the
block's own checks (``make OUTLINE=power clock-tree``, ``weight-stage``, ``scan-shift``,
``spare-check``, ``lef-compare``).

Version 4.0 is commit ``bd4e66d``. ``make signoff`` from an empty build folder on that
commit gave SIGNOFF PASS for all seven configurations (``dpf``, ``dpf_compact``,
``dpf_eco``, ``dpf_120fps``, ``dpf_spares``, ``dpf_metal`` and ``dpf_power``), every own
check passed on all seven layouts, and the six released ``final.def`` came out byte for
byte as released. The release bars of release 4.0 (``signoff run signoff/dpf_power.toml
--release``) passed on its build (``runs/signoff.rst``). The commits after it change
documents and run records, and add one fault to ``dpf_power``'s configuration (a ring
pointer that the bench cannot see, caught by the access check; ``runs/mutants.rst``).
``make OUTLINE=power gds views`` rebuilds release 4.0
and its views in ``build/views_power/``, with its power report after its sign-off run
(``make OUTLINE=power power-report``). Integration ("Release 4.0") says what the chip
replaces.

Release 5.0
-----------

Release 5.0 is the HD derivative, release 4.0's function for a 1920 x 1080 image at 50
frames/s at 118.8 MHz, with 1024-word memories for W0 to W4, H0 and H1, in an outline of
its own (Specification, "HD derivative (release 5.0)"). It is a block of its own for the
HD camera: release 4.0's RTL with the patch of
``eco/hd`` (``make hd-sources``), which widens the frame to 1920 x 2047 and puts seven
memories on ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, synthesized at 8.417 ns and laid out
from synthesis to GDS in release 2.0's arrangement of two macro columns, sized anew at
56% from its own netlist (``make OUTLINE=hd``, ``runs/hd_layout.rst``). It keeps release
3.1's spare clusters and capture mode and release 4.0's clock leaves and hole-fill gates,
and builds its ``scan_en`` tree after the clock tree. It signs off as ``dpf_hd`` in
``func``, ``shift`` and ``capture``. The figures below come from its sign-off run with
``--record`` on the layout of commit ``1ed3d36``, in which every check passed but three
review faults that no longer built on the derivative's copies (since moved into them,
and all 40 faults then caught; ``runs/signoff.rst``), from the views' timing reports and
from the block's own checks (``make OUTLINE=hd checks``). Release 5.0 is signed off: on
its release commit ``ec6c1b7``, ``make signoff`` from an empty build folder gave SIGNOFF
PASS for all eight configurations with every own check passing, rebuilt release 5.0's
``final.def`` byte for byte with the same figures, and the release bars passed on that
build.

=============================  ======================  ==============================  ==============================
Target                         Required                Release 4.0                     Release 5.0
=============================  ======================  ==============================  ==============================
image and clock                1280 x 800 at 120       1280 x 800 at 142.56 MHz        1920 x 1080 at 50 frames/s, or
                               frames/s (4.0); 1920                                    1280 x 800 at 100, at 118.8
                               x 1080 at 50 (5.0)                                      MHz
clock, slow corner             7.014 ns (4.0), 8.417   setup slack +0.163 ns, weight   setup slack +0.837 ns, H0
                               ns (5.0)                stage                           read
hold, slow and fast corners    slack at least 0        +0.278 ns slow, +0.091 ns fast  +0.171 ns slow, +0.071 ns fast
capture, tester clock          20 ns, ``scan_en``      setup +8.036 ns slow, hold      setup +8.238 ns slow, hold
                               8.0 ns outside          +0.091 ns fast                  +0.071 ns fast
input delay                    3.4 ns                  met (sign-off ``slack``)        setup +2.975 ns slow, hold
                                                                                       +0.115 ns fast
output delay                   4.2 ns                  setup +1.091 ns slow, hold      setup +1.787 ns slow, hold
                                                       +0.197 ns fast                  +0.195 ns fast
port-register skew             at most 0.5 ns          0.224 ns slow                   0.128 ns slow
clock-pin slew, typical        at most 150 ps          100 ps                          88 ps
clock gating                   clock gating            56 gates                        56 gates, 5,236 of 5,499
                                                                                       registers behind them (95.2%)
scan                           8 balanced chains,      5 x 671 and 3 x 670 flops,      3 x 673 and 5 x 672 flops,
                               shift at 50 MHz         shift setup +8.112 ns           shift setup +8.362 ns
``scan_en`` tree               designed from its pin;  777 buffers in 5 levels; 14     779 buffers in 5 levels, built
                               no sink over 500 um     gates over 500 um               after the clock tree; farthest
                               from its driver (5.0)                                   sink 345 um, 2.10 ns
spare cells                    release 3.1's rule      558 in 62 clusters              120 clusters of 9
SRAM clock offset              0.50 to 1.00 ns slow    0.77 to 0.93 ns                 0.75 to 0.91 ns
memories                       (plan)                  eight 512 x 64                  seven 1024 x 64 and one 512 x
                                                                                       64 (C)
outline                        rectangle, 1.2 to 1.6,  release 2.0's                   die 2,539.20 x 1,844.64 um,
                               56% at freeze (5.0)                                     core 1.383, 56.0% at the
                                                                                       floorplan with the spares,
                                                                                       57.3% routed
die area                       at most 4,700,000 um2   2,524,030 um2                   4,683,910 um2
                               (5.0)
pins                           input west, output      release 2.0's                   every signal pin on its side
                               east, clock, reset and                                  (``make OUTLINE=hd outline``)
                               scan south
layers                         Metal1 to TopMetal1     no net above TopMetal1          no net above TopMetal1,
                                                                                       nothing on TopMetal2
static IR drop                 3% per rail (0.1%       0.065% VDD, 0.119% VSS          0.059% VDD, 0.049% VSS
                               block share)
weight stage                   one cycle               worst slack +0.116 ns           worst slack +0.942 ns
throughput, 1280 x 800         102.4 (5.0), 122.88     126.82 Mpixel/s                 105.68 Mpixel/s
                               Mpixel/s (4.0)
throughput, 1920 x 1080        103.68 Mpixel/s (5.0)   n/a                             108.05 Mpixel/s
power, typical corner          none (5.0); at most     82.65 mW, 1280 x 800 workload   78.41 mW, HD workload:
                               86.0 mW (4.0)           at 142.56 MHz                   memories 38.59, clock 7.59,
                                                                                       registers 22.88, other 9.35
cells in the layout            none                    34,969                          35,461
=============================  ======================  ==============================  ==============================

Version 5.0 is commit ``ec6c1b7``. ``make signoff`` from an empty build folder on that
commit gave SIGNOFF PASS for all eight configurations (``dpf``, ``dpf_compact``,
``dpf_eco``, ``dpf_120fps``, ``dpf_spares``, ``dpf_metal``, ``dpf_power`` and
``dpf_hd``), every own check passed on all eight layouts, and the seven released
``final.def`` came out byte for byte as released. The release bars of release 5.0
(``signoff run signoff/dpf_hd.toml --release``) passed on its build
(``runs/signoff.rst``). The commits after it change only documents and run records.
``make OUTLINE=hd gds views`` rebuilds release 5.0 and its views in ``build/views_hd/``,
with its power report after its sign-off run (``make OUTLINE=hd power-report``).
Integration ("Release 5.0") says what the chip takes.

Release 6.0
-----------

Release 6.0 is the HD derivative's 60 frames/s grade: release 5.0's function and copies
(``eco/hd``), synthesized at 7.014 ns and laid out again in release 5.0's die with its
pins (Specification, "HD 60 frames/s grade (release 6.0)"). The 1024-word read (7.68 ns
late-derated at the slow corner) is longer than the period, so each SRAM is clocked 1.72
to 2.07 ns ahead of its earliest capture register, on a register tree that starts behind a
chain of nine buffers at its root, with a driver, a repeater and a buffer of its own. A
Metal4 pair at each edge of the central column ties the rail ends there to the Metal5
straps. It keeps release 3.1's spare clusters (128 by the same rule, with 5 um kept for
legalization), capture mode, release 4.0's clock leaves and hole-fill gates and release
5.0's ``scan_en`` tree, and signs off as ``dpf_hd60`` in ``func``, ``shift`` and
``capture`` (``make OUTLINE=hd60``, ``runs/hd60_layout.rst``). The figures below come from
the sign-off of ``dpf_hd60`` in the release run on commit ``9756c21``, whose layout
(``final.def`` ``b6c97595...``) is that of commit ``02bbba3``, from the views' timing
reports and from the block's own checks of that build.

=============================  ======================  ==============================  ==============================
Target                         Required                Release 5.0                     Release 6.0
=============================  ======================  ==============================  ==============================
image and clock                1920 x 1080 at 50       1920 x 1080 at 50 frames/s at   1920 x 1080 at 60 frames/s, or
                               frames/s (5.0), at 60   118.8 MHz                       1280 x 800 at 120, at 142.56
                               (6.0)                                                   MHz
clock, slow corner             8.417 ns (5.0), 7.014   setup slack +0.837 ns, H0       setup slack +0.261 ns,
                               ns (6.0)                read                            weight stage
hold, slow and fast corners    slack at least 0        +0.171 ns slow, +0.071 ns fast  +0.343 ns slow, +0.116 ns fast
capture, tester clock          20 ns, ``scan_en``      setup +8.238 ns slow, hold      setup +8.174 ns slow, hold
                               8.0 ns outside          +0.071 ns fast                  +0.116 ns fast
input delay                    3.4 ns                  setup +2.975 ns slow, hold      met (sign-off ``slack``); pin
                                                       +0.115 ns fast                  setup -0.57 ns, hold 1.86 ns
output delay                   4.2 ns                  setup +1.787 ns slow, hold      met (sign-off ``slack``); pin
                                                       +0.195 ns fast                  clock to output 3.14 to 4.12 ns
port-register skew             at most 0.5 ns          0.128 ns slow                   0.175 ns slow
clock-pin slew, typical        at most 150 ps          88 ps                           92 ps
clock gating                   clock gating            56 gates, 5,236 of 5,499        56 gates, 5,236 of 5,507
                                                       registers behind them (95.2%)   registers behind them (95.1%)
scan                           8 balanced chains,      3 x 673 and 5 x 672 flops,      3 x 673 and 5 x 672 flops,
                               shift at 50 MHz         shift setup +8.362 ns           shift setup +8.174 ns
``scan_en`` tree               no sink over 500 um     779 buffers in 5 levels,        779 buffers in 5 levels,
                               from its driver         farthest sink 345 um, 2.10 ns   farthest sink 340 um, 2.08 ns
spare cells                    release 3.1's rule      120 clusters of 9               128 clusters of 9
SRAM clock offset              0.50 to 1.00 ns (5.0),  0.75 to 0.91 ns                 1.72 to 2.07 ns; reads +0.278
                               1.65 to 2.20 ns (6.0)                                   ns and inputs +2.07 ns or more
                               slow
outline                        release 5.0's (6.0)     die 2,539.20 x 1,844.64 um,     release 5.0's, held by the
                                                       core 1.383, 56.0% at the        ``[frozen]`` comparison; 57.4%
                                                       floorplan with the spares       routed
die area                       at most 4,700,000 um2   4,683,910 um2                   4,683,910 um2
pins                           input west, output      every signal pin on its side    release 5.0's (``lef-compare``)
                               east, clock, reset and
                               scan south
layers                         Metal1 to TopMetal1     no net above TopMetal1,         no net above TopMetal1,
                                                       nothing on TopMetal2            nothing on TopMetal2
static IR drop                 3% per rail (0.1%       0.059% VDD, 0.049% VSS          0.061% VDD, 0.064% VSS
                               block share)
weight stage                   one cycle               worst slack +0.942 ns           worst slack +0.177 ns
throughput, 1280 x 800         102.4 (5.0), 122.88     105.68 Mpixel/s                 126.82 Mpixel/s
                               (6.0) Mpixel/s
throughput, 1920 x 1080        103.68 (5.0), 124.416   108.05 Mpixel/s                 129.67 Mpixel/s
                               (6.0) Mpixel/s
power, typical corner          none                    78.41 mW, HD workload:          94.51 mW, HD workload:
                                                       memories 38.59, clock 7.59,     memories 46.31, clock 8.66,
                                                       registers 22.88, other 9.35     registers 27.45, other 12.08
cells in the layout            none                    35,461                          35,569
=============================  ======================  ==============================  ==============================

Version 6.0 is commit ``9756c21``. ``make signoff`` from an empty build folder on that
commit gave SIGNOFF PASS for all nine configurations (``dpf``, ``dpf_compact``,
``dpf_eco``, ``dpf_120fps``, ``dpf_spares``, ``dpf_metal``, ``dpf_power``, ``dpf_hd`` and
``dpf_hd60``), every own check passed on all nine layouts, and the eight released
``final.def`` came out byte for byte as released. The release bars of release 6.0
(``signoff run signoff/dpf_hd60.toml --release``) passed on its build
(``runs/signoff.rst``). The commits after it change only documents, run records and the
report script of ``make sram-paths``. ``make OUTLINE=hd60 gds views`` rebuilds release 6.0
and its views in ``build/views_hd60/``, with its power report after its sign-off run.
Integration ("Release 6.0") says what the chip takes.

Outlines and commands
---------------------

Every layout target takes ``OUTLINE=compact`` for the compact outline, which builds in
``build/pnr_compact``, ``build/views_compact`` and ``build/checks_compact`` and signs
off with ``signoff/dpf_compact.toml``. The default, ``OUTLINE=frozen``, is release
1.0's outline in ``build/pnr``, ``build/views`` and ``build/checks``. ``OUTLINE=eco`` is
release 2.1, in ``build/pnr_eco`` and beside it, which needs release 2.0's database
(``make eco`` builds both), and its own checks add ``eco-wires``. ``OUTLINE=120fps`` is
release 3.0, in ``build/pnr_120fps`` and beside it, which takes its pins from release
2.0's floorplan and builds that first, signs off with ``signoff/dpf_120fps.toml``, and
whose own checks add ``lef-compare`` (its LEF against release 2.0's). ``OUTLINE=spares``
is release 3.1, in ``build/pnr_spares`` and beside it, built like release 3.0 with the
spare clusters, which signs off with ``signoff/dpf_spares.toml`` in three modes and
whose own checks add ``lef-compare``, ``spare-check`` and ``spare-check-case`` (the
spare check rejecting a copy with one spare input on ``rst_n``). ``OUTLINE=metal`` is
release 3.2, in ``build/pnr_metal`` and beside it, made on release 3.1's database, which
it builds first; it signs off with ``signoff/dpf_metal.toml`` and its own checks add
the spare check of the used spares, ``eco-wires`` with no neighbour allowed, the capture
test of the changed register and the mask compare, each beside a bad input that it must
reject. ``OUTLINE=hd`` is release 5.0 in ``build/pnr_hd`` and beside it, and
``OUTLINE=hd60`` release 6.0 in ``build/pnr_hd60``, which takes its pins from release
5.0's floorplan, builds release 5.0's database for its ``[frozen]`` comparison, and whose
own checks add ``lef-compare`` against release 5.0's LEF.

Besides the commands of the README, these build and test the patched releases:

===========================  ===================================================
Command                      Result
===========================  ===================================================
``make eco``                 release 2.0's database, then release 2.1's ECO on
                             it, to the GDS in ``build/pnr_eco``
``make bench-eco``           the patched bench on the patched RTL: the twelve
                             runs of ``dpf_eco`` and ``eco_invalid`` alone
``make eco-cases``           regenerates ``tests/cases/eco`` from the patched
                             model
``make bench-metal``         release 3.2's patched bench on its patched RTL
``make metal-cases``         regenerates ``tests/cases/metal``
``make placement-picture``   the placed cells, channels and gcells over
                             capacity, in any outline
===========================  ===================================================

Own checks
----------

The block's own checks cover what the sign-off command does not measure: a four-state
simulation of the RTL and of the routed netlist in which no control output is unknown
after reset, a scan shift through every chain of the routed netlist, clock insertion
delay, skew, gating and clock-pin slew at every corner and mode, the outline and pin
sides, TopMetal2 on the GDS, the one-cycle weight stage, the supply feed points of
``signoff/dpf_feeds.toml`` (``dpf_compact_feeds.toml``) against the final layout's
straps, and a full equivalence proof of the routed netlist against the RTL, with the
stitched scan outputs left out (the sign-off command's own comparison rests 369 of
18,331 points on random simulation). ``make weight-stage-case`` runs the weight-stage
check on the bad constraints of ``tests/cases/weight_stage`` and passes only when it
rejects each.

Hand-off views
--------------

The hand-off views are not kept in the repository. ``make views`` builds those of the
frozen outline from a clean checkout, running the flow first, ``make OUTLINE=compact
views`` those of the compact outline in ``build/views_compact/``, ``make
OUTLINE=120fps views`` those of release 3.0 in ``build/views_120fps/``, and ``make
OUTLINE=spares views`` those of release 3.1 in ``build/views_spares/``, which add the
capture mode's models, SDC and reports and the spare list, and ``make OUTLINE=metal
views`` those of release 3.2 in ``build/views_metal/``, which add the change list and the
mask list:

===================  ===============================================  ===================================
View                 Contents                                         Path in ``build/views/``
===================  ===============================================  ===================================
GDS                  the block with the SRAMs merged                  ``dpf.gds``
LEF                  abstract: signal pins by edge and layer,         ``dpf.lef``
                     TopMetal1 supply pins, obstructions
Liberty              slow and fast corner timing models               ``lib/dpf_slow.lib``,
                                                                      ``lib/dpf_fast.lib``
netlist              scan-inserted gate-level Verilog                 ``dpf.v``
chain definitions    scan DEF, and each chain's flops in order with   ``scan_chains.def``,
                     its ``scan_in`` and ``scan_out``                 ``scan_chains.txt``
SPEF                 slow, typical and fast corners                   ``spef/dpf_<corner>.spef``
Liberty, capture     release 3.1: ``scan_en`` and the ports in        ``lib/dpf_capture_slow.lib``,
                     the capture mode                                 ``lib/dpf_capture_fast.lib``
SDC                  modes ``func`` and ``shift`` (and ``capture``    ``sdc/dpf_<mode>.sdc``
                     in release 3.1)
timing reports       each mode and corner                             ``reports/<mode>_<corner>*.rpt``
spare list           release 3.1: each spare's instance, cell,        ``spare_cells.txt``
                     place and cluster (release 3.2: used ones
                     marked)
change list          release 3.2: each pin whose net changed          ``change_list.txt``
mask list            release 3.2: release 3.1's and 3.2's GDS         ``masks.txt``
                     compared layer by layer
===================  ===============================================  ===================================

Each view is also a make target by its path (for example ``make
build/views/lib/dpf_fast.lib``), which builds what it needs and no more.

``make port-timing`` sets the Liberty models' port timing beside the routed layout's
(Integration, "Timing models"), and ``runs/timing_reports.rst`` keeps excerpts of the
final timing reports. Closed: every target above, at sign-off, in both outlines, in
release 2.1, with the ECO's own targets, in release 3.0 at 7.014 ns, in release 3.1
with the capture mode and the spares, and in release 3.2 with the metal-only change's
own targets. Open: the points listed in the README under "Open points".
