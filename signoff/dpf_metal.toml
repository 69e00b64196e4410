include = ["signoff/dpf_metal.limits.toml", "signoff/dpf_metal_feeds.toml", "signoff/dpf_common.toml",
    "signoff/dpf_metal_faults.toml"]
design = "build/metal/design.json"

# release 3.2: release 3.1's routed database with the metal-only change made from its
# spare cells. Design and bench are the patched copies that make metal-sources writes
# under build/metal; the synthesized netlist is the patched RTL's.
[files]
synth = "build/synth_metal/dpf.v"
def = "build/pnr_metal/final.def"
gds = "build/pnr_metal/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpf_120fps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpf_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpf_capture.sdc"]

# release 3.1's database, rebuilt by make: only metal and vias may change
[frozen]
start = "build/pnr_spares/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

# the change's own targets, derived in the specification ("Metal-only ECO (release 3.2)")
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9

# release 3.1's worst slack less 0.01 ns
[[goal]]
figure = "setup_slack_ns"
min = 0.107

[[goal]]
figure = "hold_slack_ns"
min = 0.060
