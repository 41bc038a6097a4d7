[[mode]]
name = "func"
sdc = ["flow/fex_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fex_part.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports with their outputs tied low"

# The shift mode holds the ports to the functional figures, which its constraints repeat, although
# the top's own shift budgets are far wider (specification, Clocks, resets and modes).
[[timing.port]]
name = "smp_lane*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "smp_lane*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20
