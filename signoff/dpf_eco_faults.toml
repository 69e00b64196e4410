# faults of release 2.1's patched copies, which release 3.0 shares

# the ECO undone in the patched copy
[[fault]]
patch = "tests/faults/eco_confidence_kept.patch"
fails = "bench"

# review findings reintroduced in the released sources, then copied and patched again

# flush without tail run
[[fault]]
patch = "tests/faults/dr1_no_flush_tail.patch"
build = "make eco-sources"
fails = "bench"

# one turnaround word forwarded
[[fault]]
patch = "tests/faults/dr2_one_word_forwarded.patch"
build = "make eco-sources"
fails = "bench"

# settings load after flush
[[fault]]
patch = "tests/faults/dr3_load_after_flush.patch"
build = "make eco-sources"
fails = "bench"

# dividend without half weight
[[fault]]
patch = "tests/faults/dr4_no_half_weight.patch"
build = "make eco-sources"
fails = "bench"

# tvalid gated on beat
[[fault]]
patch = "tests/faults/dr6_gated_tvalid.patch"
build = "make eco-sources"
fails = "bench"
