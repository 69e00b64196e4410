include = ["signoff/dpf_hd.limits.toml", "signoff/dpf_hd_feeds.toml", "signoff/dpf_common.toml",
    "signoff/dpf_hd_faults.toml"]
design = "build/hd/design.json"

# release 5.0: release 4.0's function for a 1920 x 1080 frame with 1024-word memories,
# laid out from synthesis in an outline of its own. Design, model and bench are the
# copies that make hd-sources writes under build/hd.
[files]
synth = "build/synth_hd/dpf.v"
def = "build/pnr_hd/final.def"
gds = "build/pnr_hd/final.gds"

# W0 to W4, H0 and H1; C keeps the 512-word macro of dpf_common
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpf_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpf_capture.sdc"]

# power on the HD workload's activity
[power]
workload = "test=hd_workload"
