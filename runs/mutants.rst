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
