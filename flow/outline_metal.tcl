# release 3.2: a metal-only change on release 3.1's routed database, made from its spare cells
source [file dirname [info script]]/outline_spares.tcl

# the register whose next state changes
set metal_register {u_frame.error$_DFF_PP0_}

# The change in gates of one spare cluster. Each gate names its spare by cell, and each
# input a source: the Q of a register, the output of the base's gate of a function over
# registers' outputs, the output of another gate of the change, or the net that fed the
# register's D before the change. The last gate drives the D.
# config_error = in_valid & in_user[1] & (state == FRAME), OR-ed into the D through the
# multiplexer: the old D is 0 whenever in_user[1] is 1, since every old term needs a pixel
# beat. in_valid & in_user[1] is the configuration unit's write enable, already an AND2.
set metal_gates {
    config_beat_n inv_2 {A {and2 u_input.in_valid$_DFF_PP0_ u_input.in_user[1]$_DFF_PP0_}}
    config_beat_idle_frame nor2_2 {A {gate config_beat_n} B {q u_frame.state[1]$_DFFE_PP0P_}}
    error_next mux2_1 {A0 {old} A1 {q u_frame.state[0]$_DFFE_PP0P_} S {gate config_beat_idle_frame}}
}
set metal_net_prefix metal_

# the changed nets are routed on Metal4 and below where they can be, so that Metal5 and
# the layers above keep their masks
set metal_layer_max Metal4
