# release 4.0's faults on release 5.0's copies, planted after make hd-sources, with their
# paths moved from build/power to build/hd

# write in group 0 to the row's own ring memory
[[fault]]
patch = "tests/faults/hd_power_write_lag.patch"
fails = "bench"

# two ring memories' write enables swapped
[[fault]]
patch = "tests/faults/hd_power_write_select.patch"
fails = "bench"

# two window rows swapped for one read-order pointer
[[fault]]
patch = "tests/faults/hd_power_read_order.patch"
fails = "bench"

# read order without its lag at the row start
[[fault]]
patch = "tests/faults/hd_power_read_lag.patch"
fails = "bench"

# h1 capture clocked a cycle late
[[fault]]
patch = "tests/faults/hd_power_capture_late.patch"
fails = "bench"

# h0 hold loaded on every beat
[[fault]]
patch = "tests/faults/hd_power_hold_every_beat.patch"
fails = "bench"

# column state of the wrong lane kept
[[fault]]
patch = "tests/faults/hd_power_fourth_lane.patch"
fails = "bench"

# release 3.2's change undone in release 5.0's copy
[[fault]]
patch = "tests/faults/hd_power_config_ignored.patch"
fails = "bench"

# release 2.1's change undone in release 5.0's copy
[[fault]]
patch = "tests/faults/hd_power_confidence_kept.patch"
fails = "bench"

# every ring memory enabled in the write slots
[[fault]]
patch = "tests/faults/hd_power_all_rings_enabled.patch"
command = "make bench-hd-access"
says = "ACCESS-FAIL"

# c capture clocked in every cycle
[[fault]]
patch = "tests/faults/hd_power_capture_every_cycle.patch"
command = "make bench-hd-access"
says = "ACCESS-FAIL"

# ring pointer running on from the frame before instead of restarting at 0: no port
# value changes, so only the access check sees it
[[fault]]
patch = "tests/faults/hd_power_ring_runs_on.patch"
command = "make bench-hd-access"
says = "ACCESS-FAIL"

# review findings reintroduced: DR1 to DR3 in release 5.0's copies, since the released
# sources with them no longer take eco/hd's patch, and DR4 and DR6 in the released sources,
# then copied and patched again

# flush without tail run
[[fault]]
patch = "tests/faults/hd_dr1_no_flush_tail.patch"
fails = "bench"

# one turnaround word forwarded
[[fault]]
patch = "tests/faults/hd_dr2_one_word_forwarded.patch"
fails = "bench"

# settings load after flush
[[fault]]
patch = "tests/faults/hd_dr3_load_after_flush.patch"
fails = "bench"

# dividend without half weight
[[fault]]
patch = "tests/faults/dr4_no_half_weight.patch"
build = "make hd-sources"
fails = "bench"

# tvalid gated on beat
[[fault]]
patch = "tests/faults/dr6_gated_tvalid.patch"
build = "make hd-sources"
fails = "bench"

# release 5.0's own changes undone one at a time in its copies

# the flush's last row is counted in 11 bits, so it wraps above height 2042
[[fault]]
patch = "tests/faults/hd_flush_row.patch"
fails = "bench"

# the frame unit's last row and flush row from height bits 9:0
[[fault]]
patch = "tests/faults/hd_frame_height.patch"
fails = "bench"

# h0's address bit 9 is tied low
[[fault]]
patch = "tests/faults/hd_h0_address.patch"
fails = "bench"

# h1's address port is connected with 9 bits, leaving bit 9 undriven
[[fault]]
patch = "tests/faults/hd_h1_address.patch"
fails = "bench"

# h1 is a 512-word memory again, so its address loses bit 9
[[fault]]
patch = "tests/faults/hd_h_depth.patch"
fails = "bench"

# a height write keeps bits 9:0 only, as in release 4.0
[[fault]]
patch = "tests/faults/hd_height_field.patch"
fails = "bench"

# the height resets to 1080 instead of 800
[[fault]]
patch = "tests/faults/hd_height_reset.patch"
fails = "bench"

# a height write stores 1 whenever bits 9:0 are 0, so 1024 becomes 1
[[fault]]
patch = "tests/faults/hd_height_zero.patch"
fails = "bench"

# hole fill masks rows against height bits 9:0
[[fault]]
patch = "tests/faults/hd_holefill_height.patch"
fails = "bench"

# the last word of a hole-fill row keeps 9 bits, so it wraps above width 1536
[[fault]]
patch = "tests/faults/hd_last_word.patch"
fails = "bench"

# the line buffers mask rows against height bits 9:0
[[fault]]
patch = "tests/faults/hd_linebuf_height.patch"
fails = "bench"

# the 1024-word wrapper holds the 512-word macro, which takes address bits 8:0
[[fault]]
patch = "tests/faults/hd_macro_depth.patch"
fails = "bench"

# the output unit compares rows with height bits 9:0
[[fault]]
patch = "tests/faults/hd_output_height.patch"
fails = "bench"

# the output unit takes its row from 11 bits of the row count
[[fault]]
patch = "tests/faults/hd_output_row.patch"
fails = "bench"

# the ring memories' write address is summed in 9 bits, so bit 9 is always 0
[[fault]]
patch = "tests/faults/hd_ring_address.patch"
fails = "bench"

# the row count wraps at 10 bits
[[fault]]
patch = "tests/faults/hd_row_counter.patch"
fails = "bench"

# w0's address port is connected with 9 bits, leaving bit 9 undriven
[[fault]]
patch = "tests/faults/hd_w0_address.patch"
fails = "bench"

# w3's address bit 9 is tied low
[[fault]]
patch = "tests/faults/hd_w3_address.patch"
fails = "bench"

# the window memories' word address is summed in 9 bits, so bit 9 is always 0
[[fault]]
patch = "tests/faults/hd_w_address.patch"
fails = "bench"

# w2 is a 512-word memory again, so its address loses bit 9
[[fault]]
patch = "tests/faults/hd_w_depth.patch"
fails = "bench"

# the width clamps at 160 groups (1280) as in release 4.0
[[fault]]
patch = "tests/faults/hd_width_clamp_160.patch"
fails = "bench"

# the width clamps one group high, at 241 groups (1928)
[[fault]]
patch = "tests/faults/hd_width_clamp_241.patch"
fails = "bench"

# the third of the width is multiplied out in 20 bits and overflows above width 1528
[[fault]]
patch = "tests/faults/hd_width_third.patch"
fails = "bench"
