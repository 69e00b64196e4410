include = ["signoff/dpf_spares.limits.toml", "signoff/dpf_spares_feeds.toml", "signoff/dpf_common.toml",
    "signoff/dpf_eco_faults.toml"]
design = "build/grade_120fps/design.json"

# release 3.1: the grade's netlist laid out again with spare cells, and a timed scan capture
[files]
synth = "build/synth_120fps/dpf.v"
def = "build/pnr_spares/final.def"
gds = "build/pnr_spares/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpf_120fps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpf_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpf_capture.sdc"]

# release 2.0's database, rebuilt by make: release 3.1 keeps its outline and pins
[frozen]
start = "build/pnr_compact/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
