include = ["signoff/dpf_power.limits.toml", "signoff/dpf_power_feeds.toml", "signoff/dpf_common.toml",
    "signoff/dpf_power_faults.toml"]
design = "build/power/design.json"

# release 4.0: the grade with the window rows rotated among W1 to W4, laid out again on
# new base layers. Design and bench are the copies that make power-sources writes under
# build/power; the bench is release 3.2's, unchanged.
[files]
synth = "build/synth_power/dpf.v"
def = "build/pnr_power/final.def"
gds = "build/pnr_power/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpf_120fps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpf_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpf_capture.sdc"]

# release 2.0's database, rebuilt by make: release 4.0 keeps its outline and pins
[frozen]
start = "build/pnr_compact/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
