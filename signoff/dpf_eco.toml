include = ["signoff/dpf_eco.limits.toml", "signoff/dpf_eco_feeds.toml", "signoff/dpf_common.toml", "signoff/dpf_modes.toml",
    "signoff/dpf_eco_faults.toml"]
design = "build/eco/design.json"

# release 2.1: the compact database with the functional ECO. Design and bench are the
# patched copies that make eco-sources writes under build/eco.
[files]
synth = "build/synth_eco/dpf.v"
def = "build/pnr_eco/final.def"
gds = "build/pnr_eco/final.gds"

# Release 2.0's database, rebuilt by make. The ECO removes no cell, so nothing is excepted;
# fill cells are not compared.
[frozen]
start = "build/pnr_compact/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# the ECO's own targets, derived in the specification ("Functional ECO")
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32

# release 2.0's worst slack less 0.01 ns
[[goal]]
figure = "setup_slack_ns"
min = 0.781

[[goal]]
figure = "hold_slack_ns"
min = 0.050
