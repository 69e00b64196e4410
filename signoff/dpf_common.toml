[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# scan chains are stitched after placement; equivalence is proved with shift disabled
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"

# rst_n is the chip's reset: asserted asynchronously, released through u_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous chip reset, released by the two-stage synchronizer u_reset_sync"

# scan ports: the tester's budgets, the same in both modes as the stream ports' in func
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 4.2]

# a chain that passes from one clock-gate branch to another goes through a lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the clock is low, hold the last flop of one clock-gate branch for the first of the next"
