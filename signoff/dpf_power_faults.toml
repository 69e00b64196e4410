# faults of release 4.0's copies, planted after make power-sources

# write in group 0 to the row's own ring memory
[[fault]]
patch = "tests/faults/power_write_lag.patch"
fails = "bench"

# two ring memories' write enables swapped
[[fault]]
patch = "tests/faults/power_write_select.patch"
fails = "bench"

# two window rows swapped for one read-order pointer
[[fault]]
patch = "tests/faults/power_read_order.patch"
fails = "bench"

# read order without its lag at the row start
[[fault]]
patch = "tests/faults/power_read_lag.patch"
fails = "bench"

# h1 capture clocked a cycle late
[[fault]]
patch = "tests/faults/power_capture_late.patch"
fails = "bench"

# h0 hold loaded on every beat
[[fault]]
patch = "tests/faults/power_hold_every_beat.patch"
fails = "bench"

# column state of the wrong lane kept
[[fault]]
patch = "tests/faults/power_fourth_lane.patch"
fails = "bench"

# release 3.2's change undone in release 4.0's copy
[[fault]]
patch = "tests/faults/power_config_ignored.patch"
fails = "bench"

# release 2.1's change undone in release 4.0's copy
[[fault]]
patch = "tests/faults/power_confidence_kept.patch"
fails = "bench"

# every ring memory enabled in the write slots
[[fault]]
patch = "tests/faults/power_all_rings_enabled.patch"
command = "make bench-power-access"
says = "ACCESS-FAIL"

# c capture clocked in every cycle
[[fault]]
patch = "tests/faults/power_capture_every_cycle.patch"
command = "make bench-power-access"
says = "ACCESS-FAIL"

# ring pointer running on from the frame before instead of restarting at 0: no port
# value changes, so only the access check sees it
[[fault]]
patch = "tests/faults/power_ring_runs_on.patch"
command = "make bench-power-access"
says = "ACCESS-FAIL"

# review findings reintroduced in the released sources, then copied and patched again

# flush without tail run
[[fault]]
patch = "tests/faults/dr1_no_flush_tail.patch"
build = "make power-sources"
fails = "bench"

# one turnaround word forwarded
[[fault]]
patch = "tests/faults/dr2_one_word_forwarded.patch"
build = "make power-sources"
fails = "bench"

# settings load after flush
[[fault]]
patch = "tests/faults/dr3_load_after_flush.patch"
build = "make power-sources"
fails = "bench"

# dividend without half weight
[[fault]]
patch = "tests/faults/dr4_no_half_weight.patch"
build = "make power-sources"
fails = "bench"

# tvalid gated on beat
[[fault]]
patch = "tests/faults/dr6_gated_tvalid.patch"
build = "make power-sources"
fails = "bench"
