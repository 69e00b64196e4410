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
(RTL of    synthesis 13, 21 and  synthesis  0 (est.)   0         not run    n/a         n/a    n/a          ``synthesis.rst``
13:54)     25 taps
(RTL of    placement trial,      global     0          0         -0.687     104         not    3.097        ``placement_trial.rst``
13:54)     21 taps               placement                                              run
4247ecd    placement, 25 taps    global     0          0         -0.711     49          not    3.158        ``placement_25_taps.rst``
                                 placement                                              run
3f8159c    placement, 25 taps,   global     0          0         -0.692     17          not    3.122        ``placement_25_taps.rst``
           gated SRAM capture    placement                                              run
=========  ====================  =========  =========  ========  =========  ==========  =====  ===========  ==================================

Hold is the worst hold slack before any hold repair. Every hold miss so far lies at the
SRAM data, address and control inputs, which are repaired after the clock tree.
