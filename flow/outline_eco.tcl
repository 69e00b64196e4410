# release 2.1: the compact outline, with the functional ECO on its routed database
source [file dirname [info script]]/outline_compact.tcl

# fill cells this close to the changed registers (um, in x and in y) give way to the new gates
set eco_fill_window 20.0
