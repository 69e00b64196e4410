include = ["signoff/dpf_hd60.limits.toml", "signoff/dpf_hd60_feeds.toml", "signoff/dpf_common.toml",
    "signoff/dpf_hd_faults.toml"]
design = "build/hd60/design.json"

# release 6.0, the HD 60 frames/s grade: release 5.0's copies, synthesized and laid out
# again for 7.014 ns in release 5.0's outline. Design, model and bench are the copies that
# make hd-sources writes under build/hd, described at the grade's period.
[files]
synth = "build/synth_hd60/dpf.v"
def = "build/pnr_hd60/final.def"
gds = "build/pnr_hd60/final.gds"

# W0 to W4, H0 and H1; C keeps the 512-word macro of dpf_common
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dpf_120fps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpf_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpf_capture.sdc"]

# power on the HD workload's activity
[power]
workload = "test=hd_workload"

# release 5.0's database, rebuilt by make: the grade keeps its outline and pins
[frozen]
start = "build/pnr_hd/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
