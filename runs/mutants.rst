Mutants and coverage
====================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in
control logic, and the testbench must catch 26 and 14 of them. The first run with the
passing bench (commit ``d172171``) met both bars with six survivors. The bench then
gained checks for each behaviour that the Interface document specifies and that a
survivor left untested (commit ``380a4e2`` and the case changes before it).

==========================================  ===============  ================================
Survivor                                    Now              Run and check that catches it
==========================================  ===============  ================================
``u_output.m_axis_tdata`` never reset       caught           ``dr1_idle``: output data is 0
                                                             after every reset
``rst_n`` stuck at 1 in the reset bypass    caught           ``reset``: ``s_axis_tready``
                                                             after one edge with
                                                             ``test_mode`` at 1
``u_input.in_valid`` never reset            caught           ``reset``: reset with the clock
                                                             stopped, right after a beat
``state == GAP`` stuck at 1 in frame        caught           ``dr3_frames``: frame start in
control                                                      the last idle cycle of a flush
                                                             gap
``u_jbf`` window guide class never reset    survives         none possible
``u_holefill.phase23`` never reset          survives         none possible
==========================================  ===============  ================================

The two survivors hold state that no output can see. After a reset the first beat is
a frame start, and the stale window class leaves the window within five beats, while
the centre still holds items of rows before row 0, which are masked. ``phase23`` is
reloaded at the first row start that reaches hole fill after a frame start, and until
then times only accesses for rows before row 0, whose reads are masked (Specification,
"Pipeline").

The run that followed (``signoff run signoff/dpf.toml --only
lock,design,bench,mutants``) caught 48 mutants, found 3 equivalent and left the 2 above.

Coverage over all twelve runs was 100% of lines and 99.5% of branches (``--only
coverage``). The one branch not taken was the filter's lone centre (``u_jbf``,
``center_product`` when every weight, the centre's included, is 0): no case had a
valid centre with a weight sum of 0, which the Interface document says passes
unchanged. The ``dr4_weights`` case now holds such windows beside windows with weight
sums of 1 and 2, and coverage is 100% of lines and branches.

Release 3.2
-----------

Release 3.2 reports a configuration beat taken while a frame is in progress as malformed
input (Interface, "Malformed input"). Its four faults are planted in the frame control of
the patched copies (``build/metal/rtl/dpf_frame.v``), and each must fail the bench. The
run ``metal_config`` follows ``malformed`` in one simulation
(``+test=malformed +next=metal_config``). Release 3.2's testbench holds ``s_axis_tuser``
and ``s_axis_tlast`` at the last beat's value while ``s_axis_tvalid`` is 0, as it already
held ``s_axis_tdata``. Without that, ``tuser[1]`` is 0 in every idle cycle and a decode
that leaves out ``in_valid`` cannot be seen at the ports.

========================  ==============================  ==============================  ==========================
Fault                     Change                          Runs that fail                  ``metal_config``
========================  ==============================  ==============================  ==========================
``metal_config_ignored``  the error term removed          ``config``, ``dr3_frames``,     8 mismatches, first
                                                          ``metal_config``,               cycle 7: expected
                                                          ``random_1``, ``random_2``      ``frame_error`` 1, got 0
``metal_state_decode``    ``state != IDLE``               ``dr1_idle``, ``dr6_gaps``,     6 mismatches, first
                                                          ``metal_config``,               cycle 136: expected
                                                          ``random_1``, ``random_2``,     ``frame_error`` 0, got 1
                                                          ``eco_invalid``
``metal_term_left_out``   ``in_valid`` left out           ``metal_config``                6 mismatches, first
                                                                                          cycle 1301: expected
                                                                                          ``frame_error`` 0, got 1
``metal_wrong_cycle``     one more register, one cycle    ``config``, ``dr3_frames``,     15 mismatches, first
                          late                            ``metal_config``,               cycle 7: expected
                                                          ``random_1``, ``random_2``      ``frame_error`` 1, got 0
========================  ==============================  ==============================  ==========================

Cycle 7 is the pulse of the write taken in the cycle after the first frame start, cycle
136 that of the write just after the frame's last pixel, and cycles 1301 to 1304 follow
a write at a row end with four idle cycles after it. The other runs gained pulses when
the patched model regenerated them, because their writes that fall inside a frame (a
write just after a frame start in ``config``, settings for the next frame sent while a
short frame is still open in ``dr3_frames`` and the random runs) are now malformed. Only
``metal_config`` catches the missing ``in_valid``.

The first run of these faults (``signoff run --only lock,design,bench,faults``) used a
copy of the configuration that includes only the locked limits, the common settings and
these faults, because release 3.2's configuration could not yet be read (its feeds file
had not been made), and ended ``PASS  faults  4 of 4 items passed, 84 s``. The command
names the first failing run in its own order, which is ``malformed,next=metal_config``
for ``metal_term_left_out``, ``dr1_idle`` for ``metal_state_decode`` and ``dr3_frames``
for the other two. ``dpf_metal``'s own sign-off run with ``--record`` then ran them
with release 2.1's fault carried over to release 3.2's copy and the five review faults
rebuilt by ``make metal-sources`` (``faults  10 of 10 items passed``). Its mutant check
on release 3.2's copies caught 28 of 30 mutants over all modules (93.3%) and 20 of 20 in
control logic; the two survivors are the ones above (``held_class`` and ``phase23``
never reset), and coverage was 100% of lines and branches.

Release 4.0
-----------

Release 4.0 rotates the window rows among W1 to W4 and puts hole fill's capture and hold
registers on clock gates of their own (Specification, "Power reduction (release 4.0)").
Its faults patch release 4.0's copies under ``build/power``, and the sign-off command's
``faults`` check of ``dpf_power`` caught every one with release 3.2's bench runs. The
command names the first failing run in its own order.

==========================  ======================================  ===================================
Fault                       Change                                  First failing run
==========================  ======================================  ===================================
``power_write_lag``         the write ring without its group-0 lag  ``workload``: frame 0 row 0 differs
``power_write_select``      two ring memories' write enables        ``workload``: frame 0 row 0
                            swapped
``power_read_order``        window rows 1 and 3 swapped where the   ``workload``: frame 0 row 0
                            read-order pointer is 2
``power_read_lag``          the read order without its lag in       ``workload``: frame 0 row 0
                            columns 0 to 4
``power_capture_late``      h1's capture clocked two cycles after   ``dr1_idle``: cycle 360
                            its read
``power_hold_every_beat``   h0's hold register loaded on every      ``workload``: frame 0 row 0
                            beat
``power_fourth_lane``       ``c_fourth`` keeps the third column     ``workload``: frame 0 row 1
``power_config_ignored``    release 3.2's change undone in release  ``dr3_frames``: cycle 926
                            4.0's copy
``power_confidence_kept``   release 2.1's change undone in release  ``bypass``: cycle 2495
                            4.0's copy
==========================  ======================================  ===================================

The five review faults of the released sources, rebuilt through ``make power-sources``,
were caught as well (``faults  14 of 14 items passed`` in the first sign-off run of
``dpf_power``, 16 of 16 with the two access faults below in the release 4.0 run, and 17
of 17 with ``power_ring_runs_on`` in ``signoff run signoff/dpf_power.toml --only faults``
on commit ``a19fde5`` with that fault added). The same run's mutant check on release 4.0's copies caught 28 of 30
mutants over all modules (93.3%) and 20 of 20 in control logic; the two survivors are the
ones above (``held_class`` and ``phase23`` never reset). Coverage was 100% of lines and
branches.

The directed cases of the ring (``ring_start``, ``ring_reset``, ``ring_sizes`` in
``tests/cases/power``) were also run against mutants of the rotation on copies of the
RTL outside the sign-off command, with patches that were not kept: the write ring
without its lag, two write enables swapped, two window rows swapped for one pointer
value, the read order without its lag and with its boundary at column 4. Every run of
the bench, the directed cases among them, killed each of them; the first four stand in
the sign-off faults above. A ring that runs on from an abandoned frame's phase instead
of restarting at 0 survived every bench run, because it changes which memory holds a
row but no port value (Specification, "Row rotation"). It is now the fault
``power_ring_runs_on`` (added after release 4.0's run), which the access check kills: on
the workload and all three directed cases the bench passes and the check reports the
written memory against ``f_row`` mod 4 (386,411 violations on the workload, 8,708 on
``ring_start``). The directed cases pass on release 3.2's RTL too (``make
bench-power-released``), as they must, since the ports see the same values.

Two mutants that change no output but cost power, every ring memory enabled in the write
slots and a hole-fill capture gate left open, are caught by the access check of the
memories rather than by the bench's outputs (``make bench-power-access``, faults
``power_all_rings_enabled`` and ``power_capture_every_cycle``).

Release 5.0
-----------

Release 5.0 widens the frame to 1920 x 1080 and puts W0 to W4, H0 and H1 in 1024-word
memories (Specification, "HD derivative (release 5.0)"). Its faults patch the changed lines of release
5.0's copies under ``build/hd``: the width clamp, the height field and every compare of
a row against it, the row count, the memory addresses and the memory depth. Each fault
was built with the bench of ``eco/hd`` and run, outside the sign-off command, on every
run of ``make bench-hd`` one case at a time: release 3.2's runs with ``config`` read from
its regenerated copy, release 4.0's ring cases, the six HD directed cases and the two
frame plans (``hd_switch``, ``hd_workload``). Every fault failed at least one run.

===========================  ======================================  ==============================  ==========================
Fault                        Change                                  Runs that fail                  First failing run
===========================  ======================================  ==============================  ==========================
``hd_width_clamp_160``       the width clamps at 160 groups, as in   ``hd_widest``, ``hd_clamp``,    ``hd_widest``: cycle 1285,
                             release 4.0                             ``hd_blanking``,                ``frame_error`` on tlast
                                                                     ``hd_abandon``, ``hd_reset``,
                                                                     ``config``, ``hd_switch``,
                                                                     ``hd_workload``
``hd_width_clamp_241``       the width clamps at 241 groups          ``hd_clamp``                    ``hd_clamp``: cycle 13678
``hd_height_field``          a height write keeps bits 9:0           ``hd_clamp``, ``hd_heights``,   ``hd_clamp``: cycle 79537
                                                                     ``config``, ``hd_switch``,
                                                                     ``hd_workload``
``hd_height_zero``           a height write stores 1 when bits 9:0   ``hd_clamp``                    ``hd_clamp``: cycle 79738
                             are 0
``hd_height_reset``          the shadow height resets to 1080        ``hd_switch``, ``workload``     ``hd_switch``: cycle
                                                                                                     1188003
``hd_frame_height``          the frame unit's last and flush rows    ``hd_clamp``, ``hd_heights``,   ``hd_clamp``: cycle 79537
                             from height bits 9:0                    ``config``, ``hd_switch``,
                                                                     ``hd_workload``
``hd_row_counter``           the row count wraps at 10 bits          ``hd_heights``, ``hd_switch``,  ``hd_heights``: cycle 32774
                                                                     ``hd_workload``
``hd_flush_row``             the flush's last row counted in 11      ``hd_heights``                  ``hd_heights``: cycle
                             bits                                                                    100838
``hd_output_height``         the output unit's row compare on        ``hd_clamp``, ``hd_heights``,   ``hd_clamp``: cycle 79897
                             height bits 9:0                         ``hd_switch``, ``hd_workload``
``hd_output_row``            the output row from 11 bits of the      ``hd_heights``                  ``hd_heights``: cycle
                             row count                                                               100550
``hd_linebuf_height``        the line buffers' row mask on height    as ``hd_output_height``         ``hd_clamp``: cycle 79897
                             bits 9:0
``hd_holefill_height``       hole fill's row mask on height bits     as ``hd_output_height``         ``hd_clamp``: cycle 79897
                             9:0
``hd_w_address``             the window memories' address summed     ``hd_widest``, ``hd_clamp``,    ``hd_widest``: cycle 9637
                             in 9 bits                               ``hd_blanking``,
                                                                     ``hd_abandon``, ``hd_reset``,
                                                                     ``hd_switch``, ``hd_workload``
``hd_ring_address``          the ring memories' write address        as ``hd_w_address``             ``hd_widest``: cycle 9637
                             summed in 9 bits
``hd_w0_address``            W0's address port connected with 9      as ``hd_w_address``             ``hd_widest``: cycle 9637
                             bits, bit 9 undriven
``hd_w3_address``            W3's address bit 9 tied low             as ``hd_w_address`` without     ``hd_widest``: cycle 9637
                                                                     ``hd_clamp``
``hd_w_depth``               W2 a 512-word memory again              as ``hd_w_address``             ``hd_widest``: cycle 9637
``hd_h0_address``            H0's address bit 9 tied low             as ``hd_w_address``             ``hd_widest``: cycle 9637
``hd_h1_address``            H1's address port connected with 9      as ``hd_w_address``             ``hd_widest``: cycle 11173
                             bits, bit 9 undriven
``hd_h_depth``               H1 a 512-word memory again              as ``hd_w_address``             ``hd_widest``: cycle 11173
``hd_macro_depth``           the 1024-word wrapper holds the         as ``hd_w_address``             ``hd_widest``: cycle 9637
                             512-word macro
``hd_last_word``             the last word of a hole-fill row kept   as ``hd_w_address``             ``hd_widest``: cycle 9637
                             in 9 bits
``hd_width_third``           the third of the width multiplied out   as ``hd_w_address``             ``hd_widest``: cycle 9637
                             in 20 bits
===========================  ======================================  ==============================  ==========================

Cycle 9637 is the first output pixel of ``hd_widest``'s 1920-pixel frame, and cycle 11173
its pixel at column 1536 of row 0, the first held in word 512 of H0 and H1. In
``hd_clamp``, cycle 79537 is the first pixel of row 5 after the height write
``0x00fffc05``, which release 4.0 takes as 5 and release 5.0 as 1029, so with bits 9:0
alone that pixel is a stray. Cycles 79738 and 79897 follow the height write ``0x400``
(1024), which bits 9:0 alone store as 1 or compare as 0. The flush row and the output row
fail only ``hd_heights``, whose height of 2047 runs the flush rows up to 2052, beyond 11
bits, and in ``hd_switch`` cycle 1188003 is the pulse of the size write taken while the
first frame, 1080 rows high from reset, is still in progress. No run of release 4.0's
bench fails on any fault except ``hd_height_reset``, which the 1280 x 800 workload also
sees, so the checks of the change rest on the HD cases.

A fault on the active height's reset value (1080 instead of 800) survives every run and
is listed here rather than among the faults: the active copy is loaded from the shadow
copy at every frame start, before any row is counted, so its reset value never reaches a
port, and no case can see it. The shadow copy's reset value reaches the first frame after
reset, and ``hd_height_reset`` changes that one. W1, W2 and
W4 with address bit 9 tied low, patches that were not kept, were caught as well: W1 and
W4 failed the six runs that ``hd_w3_address`` fails, and W2 the seven of
``hd_w_address``.

Release 6.0
-----------

Release 6.0 changes no line of release 5.0's RTL, model, bench or cases, so it has no
faults of its own. Its sign-off configuration plants release 5.0's 40 faults again in the
same copies and runs them at 7.014 ns. In the release run on commit ``9756c21`` they were
all caught (``faults``, 40 of 40), the mutant check passed (2 of 2: 93.3% of the drawn
mutants killed over all modules and 100% of the control mutants, with the two survivors
of release 1.0's draw), and coverage passed as for release 5.0.
