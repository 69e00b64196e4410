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
