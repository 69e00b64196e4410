# release 3.0: the 120 frames/s grade, laid out again in the compact outline with its pins
source [file dirname [info script]]/outline_compact.tcl
set macro_arrangement compact

# clock tree: the SRAMs are clocked this much (ns, slow corner) before their earliest
# capture register, from a buffer of their own beside each macro
set sram_clock_advance 0.7
set sram_clock_buffer sg13g2_buf_8

# repair: an SRAM input whose driver stands farther than this (um) from the pin gets a
# buffer at the pin edge, because no buffer can stand over the macros that its wire crosses
set sram_input_reach 150.0
set sram_input_buffer sg13g2_buf_4

# global route: wires that cross the macros are repaired for slew on their routes, with
# a fifth of the limit in hand for the detailed routes
set grt_slew_margin 20
