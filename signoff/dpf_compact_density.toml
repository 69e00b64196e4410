# the kit's density rules on the unfilled compact block (make OUTLINE=compact density)
include = "signoff/dpf_compact.toml"
name = "dpf_compact-density"

[decks]
density = true
