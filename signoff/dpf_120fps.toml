include = ["signoff/dpf_120fps.limits.toml", "signoff/dpf_120fps_feeds.toml", "signoff/dpf_common.toml",
    "signoff/dpf_eco_faults.toml"]
design = "build/grade_120fps/design.json"

# release 3.0, the 120 frames/s grade: release 2.1's patched copies, synthesized and laid
# out again for 7.014 ns in the compact outline
[files]
synth = "build/synth_120fps/dpf.v"
def = "build/pnr_120fps/final.def"
gds = "build/pnr_120fps/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpf_120fps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpf_shift.sdc"]

# release 2.0's database, rebuilt by make: the grade keeps its outline and pins
[frozen]
start = "build/pnr_compact/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
