Design review
=============

The architecture was reviewed before design work by working concrete cases through it.
Each finding below changed the design as stated. The last column names the testbench
run (``+test=...``) or the physical run in ``runs/`` that covers it, and the fault of
``signoff/dpf.toml`` that reintroduces the finding, which the bench must catch.

========  ========  =================================  =============================  ====================================
Finding   Severity  Failing case                       Fix                            Covered by
========  ========  =================================  =============================  ====================================
DR1       high      The flush gave five rows of        Five flush rows are followed   ``dr1_idle``: one frame,
                    ``width`` beats only. The last     by a sixth run of ``L`` = 32   then idle and a
                    ``L`` pixels of the last row and   beats (Interface, "Frame       configuration change;
                    its ``m_axis_tlast`` stayed in     timing"), so every pixel of    every beat and the last
                    the pipeline until the next        the frame leaves before the    ``m_axis_tlast`` are
                    frame, were filtered with its      block goes idle.               checked.
                    settings, and after the last
                    frame never left.
                                                                                      Fault ``dr1_no_flush_tail``.
DR2       high      In the in-place reversal of H0     The words whose writes are     ``dr2_borders``: holes
                    and H1 the first word read in a    not yet visible to a read are  and valid pixels in the
                    row is the last one written in     forwarded from the write       first and last four
                    the row before, one beat after     registers (Specification,      columns, abutting rows,
                    it is complete. A read through     "Memories").                   widths 32, 40, 48 and
                    the SRAM returned another row's                                   640.
                    data at columns 1278, 1279, 0
                    and 1.
                                                                                      Fault ``dr2_one_word_forwarded``.
DR3       medium    The active settings loaded only    The active set loads on every  ``dr3_frames``: a short
                    when a flush completed. After a    accepted frame start, reset    frame, a configuration
                    short frame, an early frame        leaves the block idle, and an  change and a good frame;
                    start or the first frame after     abandoned frame's items can    a frame start during the
                    reset, a good frame was filtered   never leave because their      flush; the first frame
                    with the old settings.             rows count as before the new   after reset.
                                                       frame.
                                                                                      Fault ``dr3_load_after_flush``.
DR4       medium    ``floor((2S + W) / 2W)`` needs 24  The divider takes ``S +        ``dr4_weights``: every
                    bits at 21 taps of weight 63 and   floor(W / 2)`` (23 bits) by    tap at weight 63 with
                    disparity 4,095, and the result    ``W`` (11 bits), 12 quotient   disparities 3,170 to
                    wrapped to 925 for large ``S``.    bits in six stages.            4,095, and exact
                                                                                      half-way sums at odd and
                                                                                      even ``W``.
                                                                                      Fault ``dr4_no_half_weight``.
DR5       medium    Channel A at 80 um could not hold  Channels are sized from their  Placed trial in
                    the cells planned for it, and the  contents at no more than 60%   ``runs/``: cell density
                    W1 to W3 schedule held each group  density (about 150 um for A    and global-route
                    twice in flops.                    and 110 um for B), and W2 to   overflow per channel.
                                                       W4 write the word just read
                                                       from the memory before.
DR6       medium    A gated ``m_axis_tvalid`` stays 1  ``m_axis_tvalid`` and          ``dr6_gaps``: random gaps
                    through an input gap, so the       ``frame_error`` load on every  in ``s_axis_tvalid``,
                    formatter takes a pixel twice.     cycle; only data registers     every output beat
                                                       are gated.                     checked in its cycle.
                                                                                      Fault ``dr6_gated_tvalid``.
DR7       high      Width 640 (1 modulo 3): the last   Every read whose write is not  ``dr2_borders`` at widths
                    H0 word of a row holds one pixel   yet visible takes the write's  0, 1 and 2 modulo 3, and
                    and the word before it is due two  data, so one or two words are  ``random`` runs.
                    beats later, before its write is   forwarded at each turnaround
                    readable. Forwarding the last      as the width requires.
                    word alone returns the previous
                    row's pixels. Width 1280 leaves
                    two pixels in the last word and
                    hides the fault.
                                                                                      Fault ``dr2_one_word_forwarded``.
========  ========  =================================  =============================  ====================================

The review also recomputed, and found sound, the row alignment (flying-pixel centre
``r - 1``, window centre ``r - 3``, output ``r - 5``), the memory schedules and
capacities, the widths of ``S`` and ``W`` at 21 and 25 taps, the SRAM read and input hold
budgets at the slow corner, the one-cycle weight stage, the port budgets, the outline,
the pin counts, the scan chain length and the throughput of a correct design.

Compact outline
---------------

The compact outline's plan (Specification, "Compact outline") was reviewed in the same
way before its floorplan script was written, against the requirements alone. The
review counted the SRAM pins, tracks and buses of every channel and street, and worked
the SRAM read and hold paths, the port budgets and the supply at the kit's figures.

========  ========  =================================  =============================  ====================================
Finding   Severity  Failing case                       Fix                            Covered by
========  ========  =================================  =============================  ====================================
CR1       high      The plan placed 514,000 um2 of     Every final cell is budgeted   Placement per region and
                    the final 620,264 um2 by region.   by region. The central column  global-route overflow,
                    The filter alone fills the         is held to 60% like the        ``runs/compact_floorplan.rst``.
                    400 um central column to 57%,      channels, and about 92,000
                    and with the unplaced 106,000      um2 go to the channel mouths,
                    um2 (configuration, frame          which the placer's 60% target
                    control, clock tree, repair) to    density does. The window rows
                    78.5%, in the region of the        that climb the column are
                    known routing risk. The window     counted against its vertical
                    rows that climb the column         tracks.
                    between the streets were not
                    counted.
CR2       medium    Rounding the printed channel       Macros stand on whole rows     Floorplan check of the
                    height (243.4 um) or the sum       (0, 115, 169, 277), and the    compact outline in CI
                    191.34 + 243.36 up to whole rows   upper pair is counted down     (every macro inside the
                    gives 116 rows, which puts W3 and  from the north edge, so it     core) and its floorplan
                    W4 2.34 um above the core.         cannot pass it.                report.
CR3       medium    Checked against the frozen         The compact outline has its    CI: early sign-off and the
                    outline's targets, the compact     own sign-off configuration     floorplan check of each
                    layout fails on utilization, pin   with the same limits apart     outline.
                    regions and W4's orientation by    from the die area, and the
                    construction.                      floorplan check holds each
                                                       outline to its own targets.
CR4       low       The drops of the chip's grid and   The compact outline keeps the  Sign-off ``ir`` check of
                    the block add, and the plan gave   block's share of 0.1% per      ``dpf_compact``, its figures
                    the block no share of the 3%.      rail that Integration states   against 0.1%.
                                                       ("Supply"). The sign-off
                                                       configuration cannot tighten
                                                       a limit that the locked file
                                                       sets, so the command judges
                                                       3% and the share is read
                                                       from its figures.
========  ========  =================================  =============================  ====================================

The review also recomputed, and found sound, the outline (core 1,979.04 x 1,239.84 um,
die 2,524,030 um2, aspect 1.596), both utilizations, the stack heights, the channel
densities, the track supply of every pin edge, street and the central column, the SRAM
read at the slow corner and input hold at both corners with two delay cells a bit, the
W3 to W4 path across the die, the port budgets at the planned pin positions, the clock
insertion, and the supply straps and feed points.

Functional ECO
--------------

The plan of release 2.1's ECO (Specification, "Functional ECO") was reviewed against
the requirements, the specification and the interface alone. The ECO stage had been
drafted and tried once on the release 2.0 database before the review, and was
committed after the findings below were in the plan.

========  ========  =================================  =============================  ====================================
Finding   Severity  Failing case                       Fix                            Covered by
========  ========  =================================  =============================  ====================================
ER1       high      The router moves neighbouring      Wires are compared by the      ``make OUTLINE=eco eco-wires``
                    wires when the 16 ``fill_pixel``   project's own check: every     (and ``eco-wires-case``, a clock
                    nets are rerouted, possibly the    changed net rerouted, at most  net changed by hand, which it
                    output register's clock leaf or    8 neighbours, no clock net     rejects); the ``nets_rerouted``
                    the port nets, and neither the     and no port net. Holding the   goal of ``dpf_eco``.
                    ``nets_rerouted`` budget nor the   other nets in the router was
                    ``[frozen]`` clock tree (cells     not done.
                    and sinks only) holds them.
ER2       medium    The plan said ``[frozen]`` holds   The claim is gone. The grid    Sign-off ``grid`` and ``ir`` of
                    the supply grid and the chains,    is judged by the sign-off      ``dpf_eco``; ``make OUTLINE=eco
                    but no kept kind compares          command's grid and drop        scan-shift``.
                    wires or connections.              checks, the chains by the
                                                       scan shift simulation of the
                                                       ECO's netlist.
ER3       medium    Fill cells near the output         The plan says that fill is     ``[frozen]`` of ``dpf_eco``
                    register are removed and put       not counted (the comparison    (placement 0 changes, cells
                    back, which could count as         skips it) and that only fill   removed 0).
                    removed and added cells.           within 20 um is taken out.
ER4       medium    Rerouted long nets can break       No diode is planned: the       Final stage's antenna check
                    antenna rules, and a repair        final stage fails on an        and sign-off ``antenna``;
                    diode would be an added cell.      antenna violation.             ``cells_added`` goal.
ER5       low       Counts taken from synthesis        Checked in the routed          ``runs/functional_eco.rst``;
                    miss hold buffers that the         database: the data inputs      ``cells_removed`` goal.
                    routed database may hold on the    are driven straight from the
                    old data inputs.                   ``fill_pixel[15:12]`` flops.
ER6       low       No target on ``cells_resized``.    Goal of 0 added.               ``[frozen]`` figures.
ER7       low       The slack targets contradicted     Worst setup and hold slack     Goals ``setup_slack_ns``
                    each other and nothing measured    of release 2.0 less 0.01 ns    (+0.781) and ``hold_slack_ns``
                    them.                              stand as goals.                (+0.050) of ``dpf_eco``.
ER8       medium    In capture (``test_mode`` 1,       Stated: shifting and chains    Specification and Integration,
                    ``scan_en`` 0) with                are unchanged, capture         "Functional ECO"; no capture
                    ``fill_pixel[11:0]`` = 0 and a     responses are not, and the     simulation was run (the block
                    nonzero confidence, release 2.1    chip's patterns must be made   has no capture mode of its own).
                    captures 0 where 2.0 captures      again.
                    the confidence.
ER9       medium    The plan listed only DEF, GDS,     ``make OUTLINE=eco views``     Integration, "Release 2.1";
                    netlist and parasitics, and did    builds every hand-off view,    ``make OUTLINE=eco views
                    not say what the chip replaces.    and Integration lists what     port-timing``.
                                                       the chip replaces.
ER10      low       The output data register's         The enable is stated           ``hold_while_idle`` assertion of
                    clock-gate enable was not          (Specification, "Clocks,       the bench, every run.
                    specified, and the held value      reset and test").
                    depends on it.
ER11      low       A zero detect that misses          ``eco_invalid`` has valid      ``eco_invalid`` (model
                    ``fill_pixel[11]`` passes the      pixels with single-bit         comparison on every beat);
                    per-beat rule check. The rule      disparities next to invalid    mutants of ``dpf_eco``.
                    stood twice in the interface.      ones; the rule stands once.
========  ========  =================================  =============================  ====================================

The review also worked through, and found sound, the rule in all eight bypass settings
(with hole fill on, release 2.0 already sends confidence 0 with disparity 0), the frame
edges, flush rows, abandoned frames and ``frame_error``, the reset and held values, scan
shift, the cone of eight cells, the 24 changed nets, and setup and hold at the changed
registers.

120 frames/s grade
------------------

The plan of release 3.0 (Specification, "120 frames/s grade") was reviewed against the
requirements, the specification, the interface and the kit's Liberty views alone. The
trial and the first routed layouts had been run before the review. Findings GR1, GR2
and GR10 changed the clock-tree script and its check, the others the documents.

========  ========  ==================================  ==================================  ======================================
Finding   Severity  Failing case                        Fix                                 Covered by
========  ========  ==================================  ==================================  ======================================
GR1       high      The read needs more than the 0.36   The tap is never taken short of     ``make OUTLINE=120fps clock-tree``
                    ns planned: at the tree's 182 ps    the aim (0.70 ns on the earliest    (offset band 0.50 to 1.00 ns at the
                    clock slew A_DOUT comes 6.80 to     capture register), and the routed   slow corner on the routed layout);
                    6.82 ns after A_CLK with derates,   offset of every SRAM is held to     sign-off ``slack`` of ``dpf_120fps``;
                    the longer clock path on the        0.50 ns or more at the slow         the read class in
                    capture side adds 0.05 to 0.08 ns,  corner. The need is restated.       ``runs/speed_grade.rst``.
                    so 0.42 to 0.48 ns, and a tap half
                    a level short of 0.70 ns leaves
                    almost nothing.
GR2       medium    The offset costs the SRAM inputs    The routed slack of each input      Sign-off ``slack``; class table of
                    about 1.06 ns (offset, launch       class is measured and given: SRAM   ``runs/speed_grade.rst``; the band's
                    register skew, derate), not 0.70    inputs +1.164 ns, line-buffer       upper limit of 1.00 ns.
                    ns, and the W1 to W2 and W3 to W4   words +1.075 ns.
                    words, which end on W2's and W4's
                    ``A_DIN``, have no figure.
GR3       low       Liberty ranges misquoted:           Quoted at the tree's clock slew     Document only.
                    ``A_DOUT`` 6.417 to 6.725 ns,       and the inputs' 0.38 ns slew
                    input setup up to 0.974 ns, hold    limit.
                    up to 0.42 ns fast and 1.10 ns
                    slow.
GR4       medium    The drop is judged against 3%, but  The grade's drop is given against   Sign-off ``ir`` of ``dpf_120fps``
                    the block's share of the chip's 3%  the block's 0.1% share as well as   (``runs/signoff.rst``).
                    is 0.1% per rail, and 1.2 times     the limit.
                    release 2.1's drop could pass
                    0.083%.
GR5       low       The chip gets no current figure     Integration, "Release 3.0", gives   Sign-off ``power`` of ``dpf_120fps``.
                    for 1.2 times the current through   power and current.
                    the same feed points.
GR6       low       "Same LEF" is held only for pins:   The grade's LEF is compared with    ``make OUTLINE=120fps lef-compare``
                    antenna figures follow the          release 2.0's in outline, pins and  (and ``lef-compare-case``, the clock
                    layout's own wiring and cells.      obstructions; the antenna figures   pin moved by hand, which it rejects).
                                                        differ, and Integration says so.
GR7       low       The script walks above a clock      The specification now says which    Document only.
                    gate in front of the capture        captures are gated (the line
                    registers, while the specification  buffers', a gate a word) and which
                    says the read capture loads on      load on every cycle (hole fill's).
                    every cycle.
GR8       low       The interface still gives only      Interface, "Clock and rate", gives  Sign-off ``bench`` of ``dpf_120fps``
                    118.8 MHz and 105.7 Mpixel/s, and   the grade's clock and the bench's   (``bench_mpixels_per_s``).
                    the grade says the constraints      measure; only the functional SDC
                    stay as released yet names a new    is new.
                    SDC.
GR9       low       The divider's estimate (two bits a  The routed figure is given: the     Class table of
                    stage at about 3 ns a bit) does     filter's other paths, the divider   ``runs/speed_grade.rst``.
                    not fit 7.014 ns, and the grade's   among them, keep +0.457 ns.
                    budget leaves it out.
GR10      low       No clock-tree targets at 7.014 ns:  The band, the register skew bound   ``make OUTLINE=120fps clock-tree``;
                    no offset window, no register or    of the tree builder (0.15 ns) and   sign-off ``clocks`` and ``electrical``
                    port-register skew figure, and a    the port-register bound are         (fanout 8 on clock nets).
                    tap on a balanced net moves its     stated; a tapped net is held to
                    sinks and may pass a fanout of 8.   the kit's fanout limit by
                                                        sign-off.
========  ========  ==================================  ==================================  ======================================

The review also worked through, and found sound, SRAM input setup and hold at both
corners, the capture registers' hold, the enables of the clock gates, scan shift at
50 MHz, the port budgets (3.364 ns and 2.564 ns), the hole-fill recurrences, the power
estimate and the frame and reset figures at the shorter period.

Spare cells and scan capture
----------------------------

The plan of release 3.1 (Specification, "Spare cells and scan capture") was reviewed
against the requirements, the specification and the interface alone, with the kit's
Liberty and LEF views for figures. The layout had been placed, routed and run through
the sign-off command once before the review. No finding changed the layout: SR5 added
the reset nets to the spare list, the others changed the documents.

========  ========  ==================================  ==================================  ======================================
Finding   Severity  Failing case                        Fix                                 Covered by
========  ========  ==================================  ==================================  ======================================
SR1       high      The spare flop is on the ungated    A stage register built from the     Document only; a later change that
                    tree and loads every clock, so a    spare flop takes the cluster's      uses a flop is simulated with the
                    stage register made from it loses   multiplexer as its load enable      bench and timed by sign-off.
                    item i-1 and passes item i twice    (``Q`` to ``A0``, enable to
                    when a cycle without a beat falls   ``S``). No spare clock gate, since
                    between two beats.                  the flop must stay on the
                                                        ungated tree.
SR2       medium    Release 2.1's change is fifteen     The claim is corrected: three       Document only.
                    gates, not two clusters' worth;     clusters, about 90 to 270 um away.
                    a multi-bit register takes a flop   The mix stays at one of each,
                    from as many clusters.              because the count is held near
                                                        1.5% of the cells; such changes
                                                        are timed at their distances.
SR3       medium    The delay behind 150 um leaves      Redone from Liberty with the far    ``make OUTLINE=120fps endpoint-slack``
                    out the cluster row's half-length   cell, the driver and the setup:     (slack shares of release 3.0);
                    (26.6 um), the driver's slowing     NAND2 0.57 ns, XNOR 0.93 ns, OAI    ``make OUTLINE=spares spare-check``
                    (0.13 to 0.24 ns) and the slow      1.05 ns, against 91.4% of the       (farthest register 145.3 um).
                    edge's added setup: a NAND2 costs   register inputs with 1.1 ns or
                    0.57 ns, an OAI 1.05 ns.            more. The 150 um target stands.
SR4       medium    A view at the functional period     The view gives ``scan_en`` only     Repair logs: 14 and 15 capture
                    with ``scan_en``'s 8.0 ns maximum   its minimum delay, so its paths     endpoints under the margin, met by
                    would fail setup by 1.6 ns, and     carry no setup check there; said    the repair (``runs/spares.rst``);
                    hold repair would then add no       in the plan. No delay cell in the   sign-off ``slack`` in ``capture``.
                    delay; a metal change cannot add    clusters, to hold the count; a
                    delay either.                       later change fixes hold with the
                                                        buffer or the inverters.
SR5       medium    Connecting a spare flop's           The spare list gives each           ``make OUTLINE=spares views``
                    ``RESET_B`` or ``SCE`` to a leaf    cluster's nearest reset net with    (``spare_cells.txt``: 80 um at most).
                    at eight loads breaks the fanout    fewer than eight loads. Spare
                    limit, and a chain through the      flops are not cut into chains
                    flop needs two lockup latches.      (reason in the plan), and the
                                                        scan statement names them.
SR6       medium    With ``rst_n`` held, the reset      A reset pattern with the clock      Interface, "Scan test"; document
                    pins' stuck-inactive faults are     stopped covers those faults; the    only.
                    untested in capture, and no mode    rule that ``rst_n`` changes in
                    times ``rst_n`` in test mode.       test mode only with ``clk``
                                                        stopped is stated, so no recovery
                                                        or removal timing applies.
SR7       medium    The interface states no capture     Interface "Scan test" gives the     ``make OUTLINE=spares views`` (capture
                    protocol or ``scan_en`` timing at   protocol and ``scan_en``'s setup    Liberty, SDC, reports, spare list);
                    the pin; "netlist is release        and hold from the capture models;   Integration, "Release 3.1".
                    3.0's" is wrong for the layout;     the synthesized netlist is meant
                    the spare list and the ATPG         and said; the views hold the
                    treatment of spare flops and        spare list; Integration states
                    SRAMs are missing.                  what ATPG must model.
SR8       low       The spare flops' clock power is     Corrected: about 0.22 mW from the   Sign-off ``power`` of ``dpf_spares``
                    about 0.22 mW from their internal   Liberty's internal energy; 1.7%     against ``dpf_120fps``
                    energy, not 25 uW, and 1.7% counts  for the spares and 2.4% with the    (``runs/signoff.rst``).
                    the spares without their 248 tie    tie cells.
                    cells.
========  ========  ==================================  ==================================  ======================================

The review also worked through, and found sound, the cluster grid and counts, the area
and leakage, a one-gate change on an output port path (about 1.0 ns against 2.564 ns),
a changed compare in a hole-fill recurrence from clusters up to 295 um away, the chain
lengths and tie fanouts, and ``scan_en``'s setup and hold inside the block in capture.

Metal-only ECO
--------------

The plan of release 3.2 (Specification, "Metal-only ECO (release 3.2)") and its RTL patch
were reviewed against the requirements, the specification and the interface alone, with
the kit's Liberty and LEF and the two layouts' DEF for figures. The stage had been
written and run once before the review, with the change's input taken from
``in_valid`` and ``in_user[1]`` through the cluster's NAND. MR2 changed the layout: the
change now reads the configuration unit's write enable through the inverter, keeps the
wires of nets that only gain a load, and routes under Metal4, so that seven masks change
instead of nine. The other findings changed the documents, a check and the capture test.

========  ========  ==================================  ==================================  ======================================
Finding   Severity  Failing case                        Fix                                 Covered by
========  ========  ==================================  ==================================  ======================================
MR1       medium    The stage and the ``[frozen]``      The stage runs only if the          ECO stage (``flow/metal_splice.py``),
                    comparison start from release       rebuilt DEF's SHA-256 equals the    seen failing on a wrong digest
                    3.1's rebuilt database, so a        released one, kept in               (``runs/metal_eco.rst``); ``make
                    rebuild that drifted from the       ``eco/metal.mk``.                   signoff`` checks the released
                    taped-out layout would pass every                                       ``final.def`` of every release.
                    check while the new masks miss
                    the wafers.
MR2       medium    The masks are not named, and        A net that only gains a load keeps  ``make OUTLINE=metal mask-compare``
                    every changed net is ripped up      its wires; the router stays on      (``masks.txt``: Metal1 to Metal4,
                    whole: ``in_valid``'s 550 um        Metal4 and below unless a kept      Via1 to Via3); ``eco-wires`` (no
                    trunk moves for one new load, and   wire reaches higher; the change     neighbour rerouted).
                    Metal5 and Via4 change (nine        reads the write enable beside the
                    masks). Fill is not mentioned.      cluster instead of ``in_valid``
                                                        and ``in_user[1]``. The masks are
                                                        named, and the block has no metal
                                                        fill.
MR3       medium    "Hold only gains" is wrong: the     Corrected: the new path is the      ``make OUTLINE=metal
                    new path from ``state[0]`` through  shortest into the register, and     changed-paths``; sign-off
                    the multiplexer's ``A1`` is one     its hold is measured, +0.217 ns     ``slack`` in ``func`` and
                    gate, shorter than release 3.1's    at the fast corner.                 ``capture``.
                    (two gates, +0.283 ns).
MR4       medium    Both capture patterns drive the     The capture test loads nine         ``make OUTLINE=metal capture-test``;
                    multiplexer's select to 1, so a     states, among them a stray pixel    bad copies with ``A0`` on a tie
                    layout with ``A0`` on its tie or    in ``IDLE``, a frame start in       cell and ``S`` tied high fail it
                    ``S`` stuck at 1 passes.            ``GAP`` and a line error, which     (``runs/metal_eco.rst``).
                                                        need ``A0`` with ``S`` at 0.
MR5       medium    The hold fallback pairs the         The fallback takes the cluster's    Document only.
                    cluster's inverter with its NAND    NAND with its inputs joined and
                    or NOR, which the change uses.      its XNOR with one input low.
MR6       medium    Cluster 09 is 107.5 um from the     Corrected, and the rule says        The stage's cluster report
                    register, not 122 um, cluster 25    cell centres, which the stage       (``reports/metal_eco.rpt``).
                    68.6 um, not 54; the rule says      uses.
                    pins but the sums use centres.
MR7       low       The plan expects a few tens of      The final mapping leaves            ECO stage's timing report.
                    picoseconds on ``in_valid`` but     ``in_valid`` untouched; the text
                    its table shows 132 ps, and the     quotes the measured slack.
                    new path's slack is +4.75 ns, not
                    "2 ns before the edge".
MR8       low       Malformed beats in consecutive      Interface: ``frame_error`` is 1     ``metal_config``: a configuration
                    cycles give one long pulse, which   for one cycle per malformed beat,   beat right before an abandoning
                    the port table's "one-cycle         and events are counted as cycles    frame start (two cycles at 1).
                    pulse" contradicts.                 at 1.
MR9       low       A frame cut off by a reset is       Interface: in progress ends at      ``metal_config``: a configuration
                    "in progress" by the literal        the last pixel, the next frame      beat first after a reset that cut
                    definition, though the RTL gives    start or a reset.                   a frame.
                    no pulse after a reset.
MR10      low       "A cluster holds five gates": it    Corrected.                          ``make OUTLINE=spares spare-check``
                    holds six.                                                              (counts by cell).
========  ========  ==================================  ==================================  ======================================

The review also worked through, and found sound, every case of the interface against the
patch (a configuration beat after a frame start, around the last pixel, in the flush,
while idle, among dropped pixels, beside an abandoning frame start and after reset), the
multiplexer form against the RTL term over all 256 input combinations, the nets rerouted,
the cluster choice under its rule, the routed lengths and the targets.

Power reduction
---------------

The plan of release 4.0 (Specification, "Power reduction (release 4.0)"), its RTL patch
and the power breakdown of release 3.2 were reviewed against the requirements, the
specification and the interface alone, with the memory's Liberty for figures. The
patch, the first layout and its first sign-off run had been made before the review. The
review also ran release 3.2 and the patched RTL side by side from different random
memory contents, with every port compared in every cycle, over widths 32 to 1280, heights
1 to 10, frames abandoned in every pointer phase, mid-row, in group 0 and in each flush
run, and resets mid-row: about 600,000 cycles without a difference, and 1,455 differences
with the read order's lag removed. No finding changed the RTL or the layout. PR2 added a
check of the memory accesses and PR4 a check of the SRAM clocks; the others corrected the
documents.

========  ========  ==================================  ==================================  ======================================
Finding   Severity  Failing case                        Fix                                 Covered by
========  ========  ==================================  ==================================  ======================================
PR1       medium    The ring memories' write enable is  The plan gives each ring memory's   Sign-off ``power`` of ``dpf_power``:
                    high 0.108 to 0.133 of the time,    fractions and the clock pin's       W1 to W4 15.41 mW against 23.34 mW
                    not a quarter of release 3.2's      7.2 mW beside the data pins' 0.7    (``runs/power.rst``).
                    0.458: W2 rests in a write phase    mW. The write enable is left
                    through every vertical blanking.    unqualified: the memory ignores it
                    By the independent evaluation the   while its enable is low, and only
                    clock pins give 7.2 mW, not 7.9,    the estimate counts it.
                    and the rest is not derived.
PR2       medium    An enable of every ring memory in   An own check watches the memory     ``make bench-power-access`` on the
                    the write slots, or a hole-fill     accesses and the capture gates in   workload and the directed cases;
                    capture gate that never closes,     the workload and the directed       faults ``power_all_rings_enabled``
                    changes no output but costs up to   cases: one ring memory written in   and ``power_capture_every_cycle``
                    9 mW; no bench run sees either.     a group, the one that the pointer   in ``dpf_power``.
                                                        names, and each capture gate open
                                                        only after a read.
PR3       medium    The estimate before routing reads   The estimate reports the fraction   ``make OUTLINE=power
                    release 3.2's activity on a         of pins that the activity names     power-estimate``; the comparison
                    netlist synthesized anew, whose     (65%), and it was compared with     with release 4.0's own activity in
                    gates have other names, so its      release 4.0's sign-off figure once  ``runs/power.rst``.
                    error on release 4.0 is not         that run had made release 4.0's
                    bounded by the calibration on       own activity.
                    release 3.1.
PR4       medium    The specification still says the    Corrected. ``make clock-tree``      ``make OUTLINE=power clock-tree``
                    hole fill's capture registers load  fails where an SRAM clock pin       and ``clock-tree-case`` (a copy with
                    on every cycle and have no gate,    stands behind a clock gate. The     H0's clock buffer fed from a clock
                    and that the gate adds to the       read's budget is unchanged, as the  gate is rejected).
                    read's slack; an SRAM tapped below  SRAM clock is aimed at the capture
                    one of the new gates would lose     register's own arrival.
                    its reads and writes unchecked.
PR5       low       0.862 beats a cycle is the pixel    Corrected to 0.867 (123.7           Document only.
                    rate; with the flush beats the      Mbeat/s): 27.6 to 16.5 mW.
                    workload runs 0.867.
PR6       low       The interface still gives 142.56    Corrected. The specification says   Views' chain definitions and ``make
                    MHz for releases 3.0 to 3.2 and     that the chains are stitched anew   OUTLINE=power scan-shift``;
                    the configuration pulse for         (five of 671 flops and three of     Integration, "Release 4.0".
                    release 3.2 only. "Every port sees  670), so ``scan_out`` differs in
                    release 3.2's values" is true in    shift and the patterns are made
                    operation only.                     again.
PR7       low       The breakdown's rows add to 94.10   The missing rows are added (repair  ``runs/power.rst``.
                    mW, not 94.77, and the hold         logic, port and SRAM input
                    registers' 0.59 mW is no row of     buffers, output, top level) and
                    it.                                 the hold registers split out.
========  ========  ==================================  ==================================  ======================================

The review also worked through, and found sound, the first rows of a frame (every word
used was written in rows 1 to 6 of the same frame), frame starts abandoning a frame in
each pointer phase, resets mid-row, widths 32 and 1280 with heights that are not
multiples of 4, the flush rows, the write in group 0 and the taps of columns 0 to 4, the
pointer in scan shift and capture, the hole fill's capture and hold registers against
release 3.2's, the memory energies per 8 beats, the clock leaves' gain from the Liberty,
the budget's sum and the cells added.

HD derivative
-------------

The plan of release 5.0 (Specification, "HD derivative (release 5.0)") and its RTL patch
were reviewed against the requirements, the specification and the interface alone, with
the memories' and cells' Liberty and LEF for figures. The floorplan script, the first
layout and the first bench runs had been made before the review, and the table says
where a finding touches them. The review also ran release 4.0 and the patched RTL side
by side from the same stimulus, with every port compared in every cycle where they must
agree (64 x 20, 32 x 1023, 1280 x 37 and 1280 x 9, frames abandoned mid-row and in the
flush, a reset mid-row): 111,496 output beats without a difference. HD frames were
checked by placing a 1280 x 800 image inside frames of widths 1288 to 1920, whose output
had to equal release 4.0's pixel for pixel with zeros around it, by a 32 x 2047 frame
against a 32 x 1023 one, and by a 1920 x 2047 frame with every unit bypassed. No finding
changed the RTL or the layout.

========  ========  ==================================  ==================================  ======================================
Finding   Severity  Failing case                        Fix                                 Covered by
========  ========  ==================================  ==================================  ======================================
HR1       low       The plan quoted 7.27 to 7.41 ns     Corrected: 7.17 to 7.58 ns over     ``make OUTLINE=hd clock-tree``: the
                    for the 1024-word macro's read,     the tables, 7.37 ns at the working  routed offsets against the 0.50 to
                    one row of its tables, and 7.34 ns  point, a need of 0.00 ns (0.21 ns   1.00 ns band at the slow corner.
                    at the working point. At 182 ps of  at the worst entry) and 0.50 ns of
                    clock slew and 15 fF the read is    margin at the band's low end.
                    7.37 ns, so the offset needed is
                    0.00 ns, not -0.04 ns, and the
                    band's low end leaves 0.50 ns.
HR2       low       The plan compared the HD memories'  The plan compares both on one       Sign-off ``power`` of ``dpf_hd`` on
                    44.6 mW, counted per access, with   basis: 44.6 against 40.3 mW per     the HD workload (``runs/signoff.rst``).
                    release 4.0's sign-off 35.9 mW,     access, about 39.7 mW on the
                    which counts less per access, and   sign-off basis, and the block near
                    planned the block near 84 mW. On    79 mW.
                    one basis the memories add 4.3 mW
                    and the block comes near 79 mW.
HR3       low       The frame start of the HD frame is  Corrected, in release 1.0's rows    ``hd_blanking``: the least distance
                    95,233 cycles after the last pixel  too (36,161 and 29,536). The        at 1920 passes, one cycle less
                    (2,376,000 - 2,280,767), not        arrangement table gives 1,346 um.   pulses ``frame_error``.
                    95,232, so the margin is 85,408;
                    release 1.0's frame budget is one
                    short in the same way. Four macros
                    are 1,346 um, not 1,354 um.
========  ========  ==================================  ==================================  ======================================

The review also worked through, and found sound, the width clamp (fields 0, 3, 4, 160,
161, 239, 240, 241 and 255), the row count and every row compare at heights 1080 and
2047 (``f_row`` reaches 2052 and the largest compare 2053, within 12 bits),
``width_third`` at 1919 (1,310,677 in 21 bits), the line-buffer, H and C words at
1920 (719, 639 and 479, across word 511 to 512), the least vertical blanking at 1920
(9,825 cycles keep both frames, 9,824 loses one pixel with one ``frame_error`` pulse),
abandoned HD frames, a switch from 1280 to 1920 and back, the ring pointer above row
1023, a reset mid-row, the input side of the SRAMs (setup at most 0.974 ns, as for 512
words) and the fast corner's hold, the outline (core 4,588,948 um2 at 56%, 482 rows, the
aspect of 1.383, 120 spare clusters and the die of 4,683,910 um2), and the memories'
energies per 8 beats.

HD 60 frames/s grade
--------------------

The plan of release 6.0 (Specification, "HD 60 frames/s grade (release 6.0)") was
reviewed against the requirements, the specification, the interface and the grade's
design patch alone, with the cells' and memories' Liberty at the three corners for
figures. The plan's figures came from release 5.0's routed layout and from trial layouts
of the grade at the tree stage and after routing, which were made before the review; the
grade changes no RTL. No finding changed the layout's structure. HG1 raised the offset
band's lower end from 1.60 to 1.65 ns.

========  ========  ==================================  ==================================  ======================================
Finding   Severity  Failing case                        Fix                                 Covered by
========  ========  ==================================  ==================================  ======================================
HG1       medium    The band's lower end of 1.60 ns     The lower end is 1.65 ns, from      ``make OUTLINE=hd60 clock-tree``
                    was checked on H0 alone. W2 needs   W2's need. The plan says that the   (offsets within 1.65 to 2.20 ns at the
                    the most, 1.534 ns, so 1.60 ns      aim covers the tables' worst only   slow corner) and the sign-off setup of
                    leaves it 0.066 ns. At the tables'  by about 0.03 ns and the band does  every read, with at least 0.1 ns kept
                    worst 7.58 ns the lower end gives   not, so the sign-off setup of each  (``runs/hd60_layout.rst``).
                    -0.17 to -0.23 ns, and the aim of   read at its routed loads is the
                    1.80 ns keeps only +0.03 ns.        measure.
HG2       medium    At the band's upper end C binds,    The plan names C's 0.17 ns at 2.20  Sign-off setup of every SRAM input;
                    not H1: 1.590 - (2.20 - 0.78) =     ns and leaves the judgement of      ``make OUTLINE=hd60 sram-paths``
                    0.170 ns on release 5.0's wires. A  each input to the sign-off setup    prints each memory's input setup.
                    new tree can move its input         on the grade's own wires. C keeps
                    registers by up to the register     the common band.
                    skew (0.31 ns).
HG3       medium    The chain moves every register's    The plan states the move, and       Integration, "Release 6.0", and the
                    clock by about 1.0 ns slow and      "Release 6.0" in the integration    port timing of the grade's Liberty
                    0.45 ns fast, so every port arc at  notes gives the insertion at each   against its routed layout (``make
                    the ``clk`` pin moves. The          corner. The interface lists 6.0     OUTLINE=hd60 port-timing``).
                    interface still named 3.2 to 5.0    for the pulse, 142.56 MHz and both
                    for the configuration pulse, 3.0    rates.
                    to 4.0 for 142.56 MHz, and had no
                    6.0 rates.
HG4       medium    The grade also serves the 1280 x    The plan gives the 1280 x 800       Sign-off ``power`` of ``dpf_hd60`` on
                    800 mode at 142.56 MHz, where it    figure and keeps release 4.0 for a  the HD workload
                    draws about 93.6 mW, above release  chip that runs only that mode.      (``runs/signoff.rst``).
                    4.0's 86.0 mW.
HG5       low       The SRAM clock feed (16             Corrected to about 1 mW, and the    Sign-off ``power``, clock group.
                    ``sg13g2_buf_16``, 11 to 14 mm of   grade near 95 mW.
                    wire) draws about 1 mW, not the
                    0.2 mW planned.
HG6       low       The two-cycle read was argued from  Restated: W0 to W4 read in          ``make bench-hd-access`` (the access
                    accesses. A write does not move     consecutive cycles. H0 and H1       schedules).
                    ``A_DOUT``, W1 to W4 read three     could take it, but W0 to W4 would
                    consecutive beats of eight, and H0  still need the lead.
                    and H1 read once in three.
HG7       low       The lead's derate cost is 0.174 ns  Both corrected.                     None: documents only.
                    (the tap moves to the root and the
                    common path's credit goes), not
                    0.095 ns. The 512-word read needs
                    0.72 to 0.89 ns of lead, not 0.6.
HG8       low       The static drop at 142.56 MHz was   Release 5.0's 0.059% and 0.049%     ign-off ``ir`` of ``dpf_hd60``, within
                    not derived.                        S scaled by 1.2: 0.071% and         0.1% per rail.
                                                        0.059%, within the block's share.
HG9       low       "The lowest chain net" could read   Reworded: the net nearest the       The tree stage fails if the clock port
                    as the first net from the root,     register tree that meets the aim.   drives more than the root buffer;
                    which would put near macros over    Every other sink, spare flops       ``make OUTLINE=hd60 clock-tree`` holds
                    2.20 ns, and the plan did not say   included, hangs behind the chain.   the band.
                    that spare flops hang behind the
                    chain.
========  ========  ==================================  ==================================  ======================================

The review also worked through, and found sound, the read's hold at the fast corner (at
least 1.28 ns with the fast offset of about 0.45 times the slow one), the macros' input
hold (it only grows with the offset, and holds at the tables' worst hold), the register
tree's insertion with the chain (about 2.9 to 3.05 ns slow, 1.3 ns fast), the port budgets
(at least 1.6 ns in and 1.2 ns out kept) and the port-register skew (the chain is common to
every register), capture mode at 20 ns (read about +12.8 ns, ``scan_en`` 11.75 ns), both
sustained rates (126.82 and 129.67 Mpixel/s), the power arithmetic, the spare clusters (128
at 145 um, 1,611 um2 more, 56.04%) and the other figures of the plan. It did not check the
resistance and far-end slew of the SRAM clock branches or the position of ``A_CLK`` along
the macro's edge.
