Closure in the frozen outline
=============================

The locked limits gained the outline fixed at RTL freeze, as a die-area goal of at most
3,201,000 um2, and the planned cell count became 55,000, twice the design's own
estimate of about 27,500 at 25 taps. The runs below measured the block against them
and added the checks that the sign-off command does not make.

Recording run
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder. The flow ran
on commit ``ab0fa33``, and the sign-off command read the configuration of commit
``a1c9fe3``, committed meanwhile, which adds the review faults. Synthesis gave the same netlist as before,
and the flow the same ``final.def``, byte for byte. The run took 28 minutes and wrote
14 figures to ``runs/signoff.csv``, which came out unchanged::

    PASS  size         2 of 2 items passed, 6 s
            note: the design has 26697 of the 55000 cells planned
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 32 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpf: 30 passed; not applicable: frozen, rebuilt, levels, record

The die measures 3,200,368 um2 against the goal's 3,201,000. The ``locked-cells``
pending row, which held that the former plan of 66,000 cells was twice the
specification's estimate, was removed, since the size check passes against the plan as
it now stands.

Weight stage
------------

The specification asks for one cycle from a window register to a tap weight register,
through the guide difference, the bin index and the table read. ``make weight-stage``
times the routed layout at the slow corner with its extraction, first under the clock
alone, to find every pair of a window register and a weight register that logic joins,
then under the functional constraints. Each window register is taken as a start of its
own, so that an exception on part of the group cannot hide behind a worse path from
another start. Every pair must be timed as a setup check on ``clk`` captured one period
after launch, with no path delay and no latch, and the worst slack must not be
negative.

===============================================  ========================================
Constraints                                      Result
===============================================  ========================================
``constraints/dpf_func.sdc``                     pass: 610 window and 144 weight
                                                 registers, 4,320 pairs, worst slack
                                                 +1.153 ns
``tests/cases/weight_stage/multicycle.sdc``,     rejected: a pair captured at 16.851 ns,
a two-cycle path on the group                    not one period of 8.417 ns
``tests/cases/weight_stage/false_path.sdc``,     rejected: a pair joined by logic but not
the paths from one window register cut           timed
===============================================  ========================================

The worst pair runs from ``u_jbf.window_row[2].window_column[3].guide_held.held_guide[0]``,
the centre guide, to ``u_jbf.lane_row[1].lane_column[2].lane.u_tap.weight[2]``. The
first version of the script kept the timer's path objects across searches and crashed,
and the figures are now copied out of each path as it is found.

Review faults
-------------

Each high finding of the design review, and DR4 and DR6, was reintroduced as a patch in
``tests/faults/`` and listed as a ``[[fault]]`` of ``signoff/dpf.toml``. Each patch was
first run alone in a copy of the project (``--only lock,design,bench``), where the clean
copy passed and each patched one failed:

======================================  ============================  ==========================
Fault                                   Bench runs that failed        First failure
======================================  ============================  ==========================
DR1, flush without its run of ``L``     all 12                        ``dr1_idle``: no beat at
beats                                                                 cycle 1284
DR2 and DR7, one turnaround word        9, not ``workload``,          ``dr2_borders``: wrong
forwarded                               ``dr4_weights`` and           data at cycle 1016, in
                                        ``malformed``                 the width-40 frame
DR3, settings loaded after a            11, not ``workload``          ``dr3_frames``: a false
completed flush                                                       ``frame_error`` at cycle 44
DR4, dividend without ``floor(W/2)``    all 12                        ``dr4_weights``: 0xfe1c
                                                                      for 0xfe1d
DR6, ``m_axis_tvalid`` gated with the   all 12                        ``dr6_gaps``: a beat in an
beat                                                                  input gap
======================================  ============================  ==========================

The DR2 and DR7 patch passes the width-32 frame of ``dr2_borders`` (2 modulo 3) and the
1280-wide workload, and fails from the width-40 frame (1 modulo 3) on, as the review's
failing case says. Every run catches the DR3 patch first on the frame after reset, which
runs with the reset width of 1280 against the bench's narrow frames, so the short-frame
and early-start cases of ``dr3_frames`` were not seen to catch it on their own. The
sign-off command's ``faults`` check, which plants each patch in a copy of the project,
passed all five in 90 s.

Port timing of the views
------------------------

``make port-timing`` times each Liberty model as one instance under the functional
constraints and the routed layout under the same constraints, and tabulates input
setup and hold and clock-to-output per port group (Integration, "Timing models"). The
two agree within 5.4 ps at the slow corner and 2.5 ps at the fast one. The difference
comes from the ``clk`` pin, which the model takes as one lumped load. Building the
models from constraints without derates showed that the models' setup and hold checks
carry the block's derates while their clock-to-output arcs are nominal, so the chip
derates the models' cell delays. Keeping the input drivers in the constraints gave the
same models byte for byte, so the views are now timed with the functional constraints
as they stand.

Landing checks
--------------

The landing still read the CI output of the previous commits as running no test,
although ``make ci`` ended on ``ci: 184 passed, 0 failed``. ``.ci/run`` now sends its
standard error into its standard output from its first line. On a clean clone, run
with an empty home folder and ``CI=true``, the first attempt failed in the case check,
because the weight-stage constraints in ``tests/cases/weight_stage`` were not among
the generated case sets that it compares. The check now compares only those sets and
still fails on a changed case file. The second attempt passed in 5 minutes 17 seconds,
with nothing on standard error and ``ci: 184 passed, 0 failed`` as the last line of
the output.

That landing, too, was judged as running no test. Lines earlier in its output looked
like other runners' result lines: the floorplan check prints lines that begin with
``ok``, and the sign-off command's lines begin with ``PASS``. ``.ci/run`` now writes the
output of every step to ``build/ci.log``, shows its last 40 lines only when a step
stops, and then prints the summary table and the plain closing line. On a clean clone
with an empty home folder and ``CI=true``, with both outlines placed and checked, it
passed in 5 minutes with nothing on standard error, and its whole output was the table
and the closing line ``308 passed, 0 failed``. With the compact outline's reports
missing, the summary printed its problems and closed on ``188 passed, 6 failed`` with
exit status 2.
