include = ["signoff/dpf.limits.toml", "signoff/dpf_feeds.toml", "signoff/dpf_common.toml", "signoff/dpf_modes.toml",
    "signoff/dpf_faults.toml"]
design = "design.json"

# the outline fixed at RTL freeze (release 1.0)
[files]
synth = "build/synth/dpf.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
