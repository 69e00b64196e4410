# release 3.0: the 120 frames/s grade, laid out again in the compact outline with its pins
source [file dirname [info script]]/outline_compact.tcl
set macro_arrangement compact

# floorplan: release 2.0's pins, shape for shape, from its floorplan DEF
set pins_from_def 1

# clock tree: the SRAMs are clocked this much (ns, slow corner) before their earliest
# capture register, from a buffer of their own beside each macro
set sram_clock_advance 0.7
set sram_clock_buffer sg13g2_buf_8

# the band that the routed offsets must keep at the slow corner: the read needs 0.36 ns
# and the spread of the capture arrivals, and the memory enable has 2.0 ns to give
set sram_clock_offset_band {0.50 1.00}

# repair: an SRAM input whose driver stands farther than this (um) from the pin gets a
# buffer at the pin edge, because no buffer can stand over the macros that its wire crosses
set sram_input_reach 150.0
set sram_input_buffer sg13g2_buf_4

# global route: wires that cross the macros are repaired for slew on their routes, with
# a fifth of the limit in hand for the detailed routes
set grt_slew_margin 20

# repair: the weight stage and the line-buffer words come within 0.2 ns of the shorter
# period, so placement-based repair keeps more in hand for the routes
set setup_margin 0.15

# routed ECO: the slack that it asks for, above the flow's estimate error
set eco_setup_target 0.05
