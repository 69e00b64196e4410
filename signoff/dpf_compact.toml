include = ["signoff/dpf_compact.limits.toml", "signoff/dpf_compact_feeds.toml", "signoff/dpf_common.toml", "signoff/dpf_modes.toml",
    "signoff/dpf_faults.toml"]
design = "design.json"

# the compact outline (release 2.0): the same netlist, constraints and checks
[files]
synth = "build/synth/dpf.v"
def = "build/pnr_compact/final.def"
gds = "build/pnr_compact/final.gds"
