# faults of release 3.2's copies, planted in the frame control after make metal-sources

# the change undone
[[fault]]
patch = "tests/faults/metal_config_ignored.patch"
fails = "bench"

# every state but idle decoded, the flush included
[[fault]]
patch = "tests/faults/metal_state_decode.patch"
fails = "bench"

# in_valid left out of the decode
[[fault]]
patch = "tests/faults/metal_term_left_out.patch"
fails = "bench"

# pulse one cycle late
[[fault]]
patch = "tests/faults/metal_wrong_cycle.patch"
fails = "bench"

# release 2.1's change undone in release 3.2's copy
[[fault]]
patch = "tests/faults/metal_confidence_kept.patch"
fails = "bench"

# review findings reintroduced in the released sources, then copied and patched again

# flush without tail run
[[fault]]
patch = "tests/faults/dr1_no_flush_tail.patch"
build = "make metal-sources"
fails = "bench"

# one turnaround word forwarded
[[fault]]
patch = "tests/faults/dr2_one_word_forwarded.patch"
build = "make metal-sources"
fails = "bench"

# settings load after flush
[[fault]]
patch = "tests/faults/dr3_load_after_flush.patch"
build = "make metal-sources"
fails = "bench"

# dividend without half weight
[[fault]]
patch = "tests/faults/dr4_no_half_weight.patch"
build = "make metal-sources"
fails = "bench"

# tvalid gated on beat
[[fault]]
patch = "tests/faults/dr6_gated_tvalid.patch"
build = "make metal-sources"
fails = "bench"
