# the kit's density rules on the unfilled block (make density); the block carries no
# fill, so its minimum densities are the chip fill's to meet
include = "signoff/dpf.toml"
name = "dpf-density"

[decks]
density = true
