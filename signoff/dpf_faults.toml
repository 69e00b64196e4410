# review findings reintroduced, each of which the bench must catch

# flush without tail run
[[fault]]
patch = "tests/faults/dr1_no_flush_tail.patch"
fails = "bench"

# one turnaround word forwarded
[[fault]]
patch = "tests/faults/dr2_one_word_forwarded.patch"
fails = "bench"

# settings load after flush
[[fault]]
patch = "tests/faults/dr3_load_after_flush.patch"
fails = "bench"

# dividend without half weight
[[fault]]
patch = "tests/faults/dr4_no_half_weight.patch"
fails = "bench"

# tvalid gated on beat
[[fault]]
patch = "tests/faults/dr6_gated_tvalid.patch"
fails = "bench"
