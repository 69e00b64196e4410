Checks on the routed layout
===========================

The hand-off views and the block's own checks were run on two routed layouts of the
flow, identified here by the SHA-256 of ``final.def``:

* layout 1 (``8b7b3717c5d4``), the first routed database, 34,068 cells without fill
* layout 2 (``bf490f5b4d72``), from a later run of the flow, 34,082 cells without fill

Each layout was copied out of the flow's build folder first and handed to ``make views``
and ``make checks`` through the ``FINAL_*`` variables, so that the flow could go on
meanwhile. On layout 2 the views took 18 s and the checks 2 min 38 s, with four threads.

Results
-------

==============  ==================================  ==================================
Check           Layout 1                            Layout 2
==============  ==================================  ==================================
xcheck-rtl      pass                                pass
xcheck-netlist  fail: ``scan_out[2]``, ``[6]`` and  fail: the same
                ``[7]`` unknown in 117 cycles
scan-shift      pass: 8 chains, 512 bits each       pass
clock-tree      pass: 109.7 ps at typical           pass: 111.9 ps at typical
outline         fail: chain trace stops at 2,430    pass: 5,346 flops in 8 chains,
                of 5,346 flops                      utilization 58.2%
topmetal2       pass: no shape                      pass: no shape
==============  ==================================  ==================================

The RTL run checks 1,462 cycles after the two resets and counts 192 output beats in
each 32 by 6 frame. The shift simulation compares 512 random bits at each ``scan_out``
after 669, 669 and six times 668 flops, the lengths of the chain definitions. The die
is 2132.64 by 1500.66 um (width to height 1.421), equal to the floorplan's.

Findings
--------

The functional netlist drives ``scan_out`` from the last flop of each chain. Chains 2,
6 and 7 end on line-buffer registers that hold SRAM read data
(``u_linebuf.port[4].launch_word[55]``, ``u_linebuf.column_centre[29]`` and
``u_linebuf.port[0].word_capture[0].captured[28]``). Their value is unknown until the
memories have been written, so ``scan_out`` is unknown for up to 117 cycles in the first
frame after reset, although no other output is. The RTL ties ``scan_out`` low, which is
why the RTL run passes. The fix belongs to the stitching: end every chain on a flop that
reset defines, or gate each ``scan_out`` with ``test_mode``. This is still open.

On layout 1 the chain tracer of the floorplan check stopped at inverter pairs that
timing repair had put into some chain links, while the shift simulation passed every
chain at its full length. The tracer follows them on layout 2.

The timing views agree with the sign-off timing runs on the same layouts to 15 ps. On
layout 1 the flow's own three-corner report disagreed with both at the slow corner,
where its cell delays were those of the typical library (``sdfrbpq_1`` clock to output
0.288 ns against 0.835 ns with the slow library alone). The flow's report agrees on
layout 2.

============================  ==========  ==========  ==========  ==========  ==========
Figure (func mode)            Views 1     Sign-off 1  Flow 1      Views 2     Sign-off 2
============================  ==========  ==========  ==========  ==========  ==========
setup slack, slow             0.968 ns    0.982 ns    0.985 ns    0.980 ns    0.989 ns
hold slack, slow              0.166 ns    0.169 ns    -0.486 ns   0.219 ns    0.229 ns
hold slack, typical           0.084 ns    0.089 ns    -0.338 ns   0.147 ns    0.153 ns
hold slack, fast              0.031 ns    0.035 ns    -0.239 ns   0.078 ns    0.067 ns
============================  ==========  ==========  ==========  ==========  ==========

On layout 1 the views also reported a slew of 2.557 ns against the limit of 2.507 ns at
the slow corner on one net (``u_linebuf._05850_/Y``), which the sign-off run did not
list. Layout 2 has no slew, capacitance or fanout violation in any view.

Each ``scan_enable_*`` buffer and ``scan_lockup_*`` latch has a net of the same name.
The SPEF reader then takes some of those nets' nodes for instance pins and drops about
1,000 parasitic nodes of the scan enable tree and the lockup latch outputs (STA-1652),
on both layouts. No clock net is affected, which the clock tree check tests. Giving the
nets names of their own would remove the warnings.

Clock tree
----------

Arrival of the rising edge at the clock pins of layout 2, late, with the derates of the
constraints. Registers are the 5,346 scan flops, SRAMs the eight ``A_CLK`` pins, and
slew is taken at all 7,847 pins of the tree. The figures are the same in both modes.

========  ====================  ==============  ==========  ==========  =============
Corner    Registers, insertion  Registers skew  SRAM skew   All sinks   Worst slew
========  ====================  ==============  ==========  ==========  =============
slow      1.683 to 2.040 ns     0.357 ns        0.191 ns    0.411 ns    185.5 ps
typical   1.063 to 1.257 ns     0.194 ns        0.087 ns    0.229 ns    111.9 ps
fast      0.708 to 0.816 ns     0.108 ns        0.035 ns    0.132 ns    67.3 ps
========  ====================  ==============  ==========  ==========  =============

The constraints set no slew limit on clock paths, so only the typical corner is held to
150 ps. The slow corner reaches 185.5 ps at ``clkbuf_leaf_41_clk/A``.

Each check seen to fail
-----------------------

Every check was run once on an input spoiled on purpose, from layout 1.

==============  =================================================  =====================================
Check           Spoiled input                                      Result
==============  =================================================  =====================================
xcheck-rtl      ``dpf_output.v`` without the reset of              283 cycles with ``m_axis_tlast``
                ``m_axis_tlast``                                   unknown, XCHECK FAIL
scan-shift      netlist with the SCD pin of flop 300 of chain 3    chain 3: 236 of 512 bits wrong,
                tied low                                           SCAN FAIL
clock-tree      ``set_max_transition 0.1 -clock_path`` added to    240 clock tree pins over 100 ps at
                the func constraints                               slow, exit 1
clock-tree      SPEF of another layout                             1,472 clock nets without parasitics,
                                                                   exit 1
outline         DEF with the die 1400 um high                      die differs from the floorplan's,
                                                                   exit 1
topmetal2       GDS with two TopMetal2 lines 6 um wide, 100 um     1 TM2.bR space of 4.000 um and 2
                long and 4 um apart                                shapes, exit 1
==============  =================================================  =====================================

Every script also exits non-zero on a file that it cannot read.

Not run
-------

No whole sign-off run was made with ``make signoff``. Its sequence was run once with
the sign-off command limited to its ``lock`` check. The netlist was not simulated with
delays. The Liberty models and the LEF abstract were read back by the timer only, and
were not compared against flat timing or against the GDS.
