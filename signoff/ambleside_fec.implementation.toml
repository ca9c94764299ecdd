# Sign-off settings shared by both speed grades of ambleside_fec: modes, port budgets of the project's own
# ports, crossings, macros and scan

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD = "$clock_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memory test controller, beside the south edge on the functional clock (budgets derived in the specification)
[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.7]

# Scan ports while the chains are idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.7]

# Every port in scan shift at 25 MHz, 40% of the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the two-flop synchronizers of reset_sync"

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan chains are stitched by placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
