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

# The top's TopMetal2 pairs cross every TopMetal1 strap at y 74 + 84 j (VDD) and 54 + 84 j (VSS),
# which follows from their 84 um pitch and first pair at 835 um, with the partitions at y 30, 870
# and 1710. The straps lie at x 26.34 + 37.8 i (VDD) and 7.44 + 37.8 i (VSS). Only the straps that
# both the 1300 um and the 1237 um outline hold are listed, because a point off the wires stops the
# drop check and [vars] cannot compute the list. The wider layout then leaves its two easternmost
# straps of each net unfed.
[power]
sources.VDD = [
  ["TopMetal1", 26.34, 74.0], ["TopMetal1", 26.34, 158.0], ["TopMetal1", 26.34, 242.0], ["TopMetal1", 26.34, 326.0], ["TopMetal1", 26.34, 410.0], ["TopMetal1", 26.34, 494.0], ["TopMetal1", 26.34, 578.0], ["TopMetal1", 26.34, 662.0], ["TopMetal1", 26.34, 746.0],
  ["TopMetal1", 64.14, 74.0], ["TopMetal1", 64.14, 158.0], ["TopMetal1", 64.14, 242.0], ["TopMetal1", 64.14, 326.0], ["TopMetal1", 64.14, 410.0], ["TopMetal1", 64.14, 494.0], ["TopMetal1", 64.14, 578.0], ["TopMetal1", 64.14, 662.0], ["TopMetal1", 64.14, 746.0],
  ["TopMetal1", 101.94, 74.0], ["TopMetal1", 101.94, 158.0], ["TopMetal1", 101.94, 242.0], ["TopMetal1", 101.94, 326.0], ["TopMetal1", 101.94, 410.0], ["TopMetal1", 101.94, 494.0], ["TopMetal1", 101.94, 578.0], ["TopMetal1", 101.94, 662.0], ["TopMetal1", 101.94, 746.0],
  ["TopMetal1", 139.74, 74.0], ["TopMetal1", 139.74, 158.0], ["TopMetal1", 139.74, 242.0], ["TopMetal1", 139.74, 326.0], ["TopMetal1", 139.74, 410.0], ["TopMetal1", 139.74, 494.0], ["TopMetal1", 139.74, 578.0], ["TopMetal1", 139.74, 662.0], ["TopMetal1", 139.74, 746.0],
  ["TopMetal1", 177.54, 74.0], ["TopMetal1", 177.54, 158.0], ["TopMetal1", 177.54, 242.0], ["TopMetal1", 177.54, 326.0], ["TopMetal1", 177.54, 410.0], ["TopMetal1", 177.54, 494.0], ["TopMetal1", 177.54, 578.0], ["TopMetal1", 177.54, 662.0], ["TopMetal1", 177.54, 746.0],
  ["TopMetal1", 215.34, 74.0], ["TopMetal1", 215.34, 158.0], ["TopMetal1", 215.34, 242.0], ["TopMetal1", 215.34, 326.0], ["TopMetal1", 215.34, 410.0], ["TopMetal1", 215.34, 494.0], ["TopMetal1", 215.34, 578.0], ["TopMetal1", 215.34, 662.0], ["TopMetal1", 215.34, 746.0],
  ["TopMetal1", 253.14, 74.0], ["TopMetal1", 253.14, 158.0], ["TopMetal1", 253.14, 242.0], ["TopMetal1", 253.14, 326.0], ["TopMetal1", 253.14, 410.0], ["TopMetal1", 253.14, 494.0], ["TopMetal1", 253.14, 578.0], ["TopMetal1", 253.14, 662.0], ["TopMetal1", 253.14, 746.0],
  ["TopMetal1", 290.94, 74.0], ["TopMetal1", 290.94, 158.0], ["TopMetal1", 290.94, 242.0], ["TopMetal1", 290.94, 326.0], ["TopMetal1", 290.94, 410.0], ["TopMetal1", 290.94, 494.0], ["TopMetal1", 290.94, 578.0], ["TopMetal1", 290.94, 662.0], ["TopMetal1", 290.94, 746.0],
  ["TopMetal1", 328.74, 74.0], ["TopMetal1", 328.74, 158.0], ["TopMetal1", 328.74, 242.0], ["TopMetal1", 328.74, 326.0], ["TopMetal1", 328.74, 410.0], ["TopMetal1", 328.74, 494.0], ["TopMetal1", 328.74, 578.0], ["TopMetal1", 328.74, 662.0], ["TopMetal1", 328.74, 746.0],
  ["TopMetal1", 366.54, 74.0], ["TopMetal1", 366.54, 158.0], ["TopMetal1", 366.54, 242.0], ["TopMetal1", 366.54, 326.0], ["TopMetal1", 366.54, 410.0], ["TopMetal1", 366.54, 494.0], ["TopMetal1", 366.54, 578.0], ["TopMetal1", 366.54, 662.0], ["TopMetal1", 366.54, 746.0],
  ["TopMetal1", 404.34, 74.0], ["TopMetal1", 404.34, 158.0], ["TopMetal1", 404.34, 242.0], ["TopMetal1", 404.34, 326.0], ["TopMetal1", 404.34, 410.0], ["TopMetal1", 404.34, 494.0], ["TopMetal1", 404.34, 578.0], ["TopMetal1", 404.34, 662.0], ["TopMetal1", 404.34, 746.0],
  ["TopMetal1", 442.14, 74.0], ["TopMetal1", 442.14, 158.0], ["TopMetal1", 442.14, 242.0], ["TopMetal1", 442.14, 326.0], ["TopMetal1", 442.14, 410.0], ["TopMetal1", 442.14, 494.0], ["TopMetal1", 442.14, 578.0], ["TopMetal1", 442.14, 662.0], ["TopMetal1", 442.14, 746.0],
  ["TopMetal1", 479.94, 74.0], ["TopMetal1", 479.94, 158.0], ["TopMetal1", 479.94, 242.0], ["TopMetal1", 479.94, 326.0], ["TopMetal1", 479.94, 410.0], ["TopMetal1", 479.94, 494.0], ["TopMetal1", 479.94, 578.0], ["TopMetal1", 479.94, 662.0], ["TopMetal1", 479.94, 746.0],
  ["TopMetal1", 517.74, 74.0], ["TopMetal1", 517.74, 158.0], ["TopMetal1", 517.74, 242.0], ["TopMetal1", 517.74, 326.0], ["TopMetal1", 517.74, 410.0], ["TopMetal1", 517.74, 494.0], ["TopMetal1", 517.74, 578.0], ["TopMetal1", 517.74, 662.0], ["TopMetal1", 517.74, 746.0],
  ["TopMetal1", 555.54, 74.0], ["TopMetal1", 555.54, 158.0], ["TopMetal1", 555.54, 242.0], ["TopMetal1", 555.54, 326.0], ["TopMetal1", 555.54, 410.0], ["TopMetal1", 555.54, 494.0], ["TopMetal1", 555.54, 578.0], ["TopMetal1", 555.54, 662.0], ["TopMetal1", 555.54, 746.0],
  ["TopMetal1", 593.34, 74.0], ["TopMetal1", 593.34, 158.0], ["TopMetal1", 593.34, 242.0], ["TopMetal1", 593.34, 326.0], ["TopMetal1", 593.34, 410.0], ["TopMetal1", 593.34, 494.0], ["TopMetal1", 593.34, 578.0], ["TopMetal1", 593.34, 662.0], ["TopMetal1", 593.34, 746.0],
  ["TopMetal1", 631.14, 74.0], ["TopMetal1", 631.14, 158.0], ["TopMetal1", 631.14, 242.0], ["TopMetal1", 631.14, 326.0], ["TopMetal1", 631.14, 410.0], ["TopMetal1", 631.14, 494.0], ["TopMetal1", 631.14, 578.0], ["TopMetal1", 631.14, 662.0], ["TopMetal1", 631.14, 746.0],
  ["TopMetal1", 668.94, 74.0], ["TopMetal1", 668.94, 158.0], ["TopMetal1", 668.94, 242.0], ["TopMetal1", 668.94, 326.0], ["TopMetal1", 668.94, 410.0], ["TopMetal1", 668.94, 494.0], ["TopMetal1", 668.94, 578.0], ["TopMetal1", 668.94, 662.0], ["TopMetal1", 668.94, 746.0],
  ["TopMetal1", 706.74, 74.0], ["TopMetal1", 706.74, 158.0], ["TopMetal1", 706.74, 242.0], ["TopMetal1", 706.74, 326.0], ["TopMetal1", 706.74, 410.0], ["TopMetal1", 706.74, 494.0], ["TopMetal1", 706.74, 578.0], ["TopMetal1", 706.74, 662.0], ["TopMetal1", 706.74, 746.0],
  ["TopMetal1", 744.54, 74.0], ["TopMetal1", 744.54, 158.0], ["TopMetal1", 744.54, 242.0], ["TopMetal1", 744.54, 326.0], ["TopMetal1", 744.54, 410.0], ["TopMetal1", 744.54, 494.0], ["TopMetal1", 744.54, 578.0], ["TopMetal1", 744.54, 662.0], ["TopMetal1", 744.54, 746.0],
  ["TopMetal1", 782.34, 74.0], ["TopMetal1", 782.34, 158.0], ["TopMetal1", 782.34, 242.0], ["TopMetal1", 782.34, 326.0], ["TopMetal1", 782.34, 410.0], ["TopMetal1", 782.34, 494.0], ["TopMetal1", 782.34, 578.0], ["TopMetal1", 782.34, 662.0], ["TopMetal1", 782.34, 746.0],
  ["TopMetal1", 820.14, 74.0], ["TopMetal1", 820.14, 158.0], ["TopMetal1", 820.14, 242.0], ["TopMetal1", 820.14, 326.0], ["TopMetal1", 820.14, 410.0], ["TopMetal1", 820.14, 494.0], ["TopMetal1", 820.14, 578.0], ["TopMetal1", 820.14, 662.0], ["TopMetal1", 820.14, 746.0],
  ["TopMetal1", 857.94, 74.0], ["TopMetal1", 857.94, 158.0], ["TopMetal1", 857.94, 242.0], ["TopMetal1", 857.94, 326.0], ["TopMetal1", 857.94, 410.0], ["TopMetal1", 857.94, 494.0], ["TopMetal1", 857.94, 578.0], ["TopMetal1", 857.94, 662.0], ["TopMetal1", 857.94, 746.0],
  ["TopMetal1", 895.74, 74.0], ["TopMetal1", 895.74, 158.0], ["TopMetal1", 895.74, 242.0], ["TopMetal1", 895.74, 326.0], ["TopMetal1", 895.74, 410.0], ["TopMetal1", 895.74, 494.0], ["TopMetal1", 895.74, 578.0], ["TopMetal1", 895.74, 662.0], ["TopMetal1", 895.74, 746.0],
  ["TopMetal1", 933.54, 74.0], ["TopMetal1", 933.54, 158.0], ["TopMetal1", 933.54, 242.0], ["TopMetal1", 933.54, 326.0], ["TopMetal1", 933.54, 410.0], ["TopMetal1", 933.54, 494.0], ["TopMetal1", 933.54, 578.0], ["TopMetal1", 933.54, 662.0], ["TopMetal1", 933.54, 746.0],
  ["TopMetal1", 971.34, 74.0], ["TopMetal1", 971.34, 158.0], ["TopMetal1", 971.34, 242.0], ["TopMetal1", 971.34, 326.0], ["TopMetal1", 971.34, 410.0], ["TopMetal1", 971.34, 494.0], ["TopMetal1", 971.34, 578.0], ["TopMetal1", 971.34, 662.0], ["TopMetal1", 971.34, 746.0],
  ["TopMetal1", 1009.14, 74.0], ["TopMetal1", 1009.14, 158.0], ["TopMetal1", 1009.14, 242.0], ["TopMetal1", 1009.14, 326.0], ["TopMetal1", 1009.14, 410.0], ["TopMetal1", 1009.14, 494.0], ["TopMetal1", 1009.14, 578.0], ["TopMetal1", 1009.14, 662.0], ["TopMetal1", 1009.14, 746.0],
  ["TopMetal1", 1046.94, 74.0], ["TopMetal1", 1046.94, 158.0], ["TopMetal1", 1046.94, 242.0], ["TopMetal1", 1046.94, 326.0], ["TopMetal1", 1046.94, 410.0], ["TopMetal1", 1046.94, 494.0], ["TopMetal1", 1046.94, 578.0], ["TopMetal1", 1046.94, 662.0], ["TopMetal1", 1046.94, 746.0],
  ["TopMetal1", 1084.74, 74.0], ["TopMetal1", 1084.74, 158.0], ["TopMetal1", 1084.74, 242.0], ["TopMetal1", 1084.74, 326.0], ["TopMetal1", 1084.74, 410.0], ["TopMetal1", 1084.74, 494.0], ["TopMetal1", 1084.74, 578.0], ["TopMetal1", 1084.74, 662.0], ["TopMetal1", 1084.74, 746.0],
  ["TopMetal1", 1122.54, 74.0], ["TopMetal1", 1122.54, 158.0], ["TopMetal1", 1122.54, 242.0], ["TopMetal1", 1122.54, 326.0], ["TopMetal1", 1122.54, 410.0], ["TopMetal1", 1122.54, 494.0], ["TopMetal1", 1122.54, 578.0], ["TopMetal1", 1122.54, 662.0], ["TopMetal1", 1122.54, 746.0],
  ["TopMetal1", 1160.34, 74.0], ["TopMetal1", 1160.34, 158.0], ["TopMetal1", 1160.34, 242.0], ["TopMetal1", 1160.34, 326.0], ["TopMetal1", 1160.34, 410.0], ["TopMetal1", 1160.34, 494.0], ["TopMetal1", 1160.34, 578.0], ["TopMetal1", 1160.34, 662.0], ["TopMetal1", 1160.34, 746.0],
  ["TopMetal1", 1198.14, 74.0], ["TopMetal1", 1198.14, 158.0], ["TopMetal1", 1198.14, 242.0], ["TopMetal1", 1198.14, 326.0], ["TopMetal1", 1198.14, 410.0], ["TopMetal1", 1198.14, 494.0], ["TopMetal1", 1198.14, 578.0], ["TopMetal1", 1198.14, 662.0], ["TopMetal1", 1198.14, 746.0]
]
sources.VSS = [
  ["TopMetal1", 7.44, 54.0], ["TopMetal1", 7.44, 138.0], ["TopMetal1", 7.44, 222.0], ["TopMetal1", 7.44, 306.0], ["TopMetal1", 7.44, 390.0], ["TopMetal1", 7.44, 474.0], ["TopMetal1", 7.44, 558.0], ["TopMetal1", 7.44, 642.0], ["TopMetal1", 7.44, 726.0],
  ["TopMetal1", 45.24, 54.0], ["TopMetal1", 45.24, 138.0], ["TopMetal1", 45.24, 222.0], ["TopMetal1", 45.24, 306.0], ["TopMetal1", 45.24, 390.0], ["TopMetal1", 45.24, 474.0], ["TopMetal1", 45.24, 558.0], ["TopMetal1", 45.24, 642.0], ["TopMetal1", 45.24, 726.0],
  ["TopMetal1", 83.04, 54.0], ["TopMetal1", 83.04, 138.0], ["TopMetal1", 83.04, 222.0], ["TopMetal1", 83.04, 306.0], ["TopMetal1", 83.04, 390.0], ["TopMetal1", 83.04, 474.0], ["TopMetal1", 83.04, 558.0], ["TopMetal1", 83.04, 642.0], ["TopMetal1", 83.04, 726.0],
  ["TopMetal1", 120.84, 54.0], ["TopMetal1", 120.84, 138.0], ["TopMetal1", 120.84, 222.0], ["TopMetal1", 120.84, 306.0], ["TopMetal1", 120.84, 390.0], ["TopMetal1", 120.84, 474.0], ["TopMetal1", 120.84, 558.0], ["TopMetal1", 120.84, 642.0], ["TopMetal1", 120.84, 726.0],
  ["TopMetal1", 158.64, 54.0], ["TopMetal1", 158.64, 138.0], ["TopMetal1", 158.64, 222.0], ["TopMetal1", 158.64, 306.0], ["TopMetal1", 158.64, 390.0], ["TopMetal1", 158.64, 474.0], ["TopMetal1", 158.64, 558.0], ["TopMetal1", 158.64, 642.0], ["TopMetal1", 158.64, 726.0],
  ["TopMetal1", 196.44, 54.0], ["TopMetal1", 196.44, 138.0], ["TopMetal1", 196.44, 222.0], ["TopMetal1", 196.44, 306.0], ["TopMetal1", 196.44, 390.0], ["TopMetal1", 196.44, 474.0], ["TopMetal1", 196.44, 558.0], ["TopMetal1", 196.44, 642.0], ["TopMetal1", 196.44, 726.0],
  ["TopMetal1", 234.24, 54.0], ["TopMetal1", 234.24, 138.0], ["TopMetal1", 234.24, 222.0], ["TopMetal1", 234.24, 306.0], ["TopMetal1", 234.24, 390.0], ["TopMetal1", 234.24, 474.0], ["TopMetal1", 234.24, 558.0], ["TopMetal1", 234.24, 642.0], ["TopMetal1", 234.24, 726.0],
  ["TopMetal1", 272.04, 54.0], ["TopMetal1", 272.04, 138.0], ["TopMetal1", 272.04, 222.0], ["TopMetal1", 272.04, 306.0], ["TopMetal1", 272.04, 390.0], ["TopMetal1", 272.04, 474.0], ["TopMetal1", 272.04, 558.0], ["TopMetal1", 272.04, 642.0], ["TopMetal1", 272.04, 726.0],
  ["TopMetal1", 309.84, 54.0], ["TopMetal1", 309.84, 138.0], ["TopMetal1", 309.84, 222.0], ["TopMetal1", 309.84, 306.0], ["TopMetal1", 309.84, 390.0], ["TopMetal1", 309.84, 474.0], ["TopMetal1", 309.84, 558.0], ["TopMetal1", 309.84, 642.0], ["TopMetal1", 309.84, 726.0],
  ["TopMetal1", 347.64, 54.0], ["TopMetal1", 347.64, 138.0], ["TopMetal1", 347.64, 222.0], ["TopMetal1", 347.64, 306.0], ["TopMetal1", 347.64, 390.0], ["TopMetal1", 347.64, 474.0], ["TopMetal1", 347.64, 558.0], ["TopMetal1", 347.64, 642.0], ["TopMetal1", 347.64, 726.0],
  ["TopMetal1", 385.44, 54.0], ["TopMetal1", 385.44, 138.0], ["TopMetal1", 385.44, 222.0], ["TopMetal1", 385.44, 306.0], ["TopMetal1", 385.44, 390.0], ["TopMetal1", 385.44, 474.0], ["TopMetal1", 385.44, 558.0], ["TopMetal1", 385.44, 642.0], ["TopMetal1", 385.44, 726.0],
  ["TopMetal1", 423.24, 54.0], ["TopMetal1", 423.24, 138.0], ["TopMetal1", 423.24, 222.0], ["TopMetal1", 423.24, 306.0], ["TopMetal1", 423.24, 390.0], ["TopMetal1", 423.24, 474.0], ["TopMetal1", 423.24, 558.0], ["TopMetal1", 423.24, 642.0], ["TopMetal1", 423.24, 726.0],
  ["TopMetal1", 461.04, 54.0], ["TopMetal1", 461.04, 138.0], ["TopMetal1", 461.04, 222.0], ["TopMetal1", 461.04, 306.0], ["TopMetal1", 461.04, 390.0], ["TopMetal1", 461.04, 474.0], ["TopMetal1", 461.04, 558.0], ["TopMetal1", 461.04, 642.0], ["TopMetal1", 461.04, 726.0],
  ["TopMetal1", 498.84, 54.0], ["TopMetal1", 498.84, 138.0], ["TopMetal1", 498.84, 222.0], ["TopMetal1", 498.84, 306.0], ["TopMetal1", 498.84, 390.0], ["TopMetal1", 498.84, 474.0], ["TopMetal1", 498.84, 558.0], ["TopMetal1", 498.84, 642.0], ["TopMetal1", 498.84, 726.0],
  ["TopMetal1", 536.64, 54.0], ["TopMetal1", 536.64, 138.0], ["TopMetal1", 536.64, 222.0], ["TopMetal1", 536.64, 306.0], ["TopMetal1", 536.64, 390.0], ["TopMetal1", 536.64, 474.0], ["TopMetal1", 536.64, 558.0], ["TopMetal1", 536.64, 642.0], ["TopMetal1", 536.64, 726.0],
  ["TopMetal1", 574.44, 54.0], ["TopMetal1", 574.44, 138.0], ["TopMetal1", 574.44, 222.0], ["TopMetal1", 574.44, 306.0], ["TopMetal1", 574.44, 390.0], ["TopMetal1", 574.44, 474.0], ["TopMetal1", 574.44, 558.0], ["TopMetal1", 574.44, 642.0], ["TopMetal1", 574.44, 726.0],
  ["TopMetal1", 612.24, 54.0], ["TopMetal1", 612.24, 138.0], ["TopMetal1", 612.24, 222.0], ["TopMetal1", 612.24, 306.0], ["TopMetal1", 612.24, 390.0], ["TopMetal1", 612.24, 474.0], ["TopMetal1", 612.24, 558.0], ["TopMetal1", 612.24, 642.0], ["TopMetal1", 612.24, 726.0],
  ["TopMetal1", 650.04, 54.0], ["TopMetal1", 650.04, 138.0], ["TopMetal1", 650.04, 222.0], ["TopMetal1", 650.04, 306.0], ["TopMetal1", 650.04, 390.0], ["TopMetal1", 650.04, 474.0], ["TopMetal1", 650.04, 558.0], ["TopMetal1", 650.04, 642.0], ["TopMetal1", 650.04, 726.0],
  ["TopMetal1", 687.84, 54.0], ["TopMetal1", 687.84, 138.0], ["TopMetal1", 687.84, 222.0], ["TopMetal1", 687.84, 306.0], ["TopMetal1", 687.84, 390.0], ["TopMetal1", 687.84, 474.0], ["TopMetal1", 687.84, 558.0], ["TopMetal1", 687.84, 642.0], ["TopMetal1", 687.84, 726.0],
  ["TopMetal1", 725.64, 54.0], ["TopMetal1", 725.64, 138.0], ["TopMetal1", 725.64, 222.0], ["TopMetal1", 725.64, 306.0], ["TopMetal1", 725.64, 390.0], ["TopMetal1", 725.64, 474.0], ["TopMetal1", 725.64, 558.0], ["TopMetal1", 725.64, 642.0], ["TopMetal1", 725.64, 726.0],
  ["TopMetal1", 763.44, 54.0], ["TopMetal1", 763.44, 138.0], ["TopMetal1", 763.44, 222.0], ["TopMetal1", 763.44, 306.0], ["TopMetal1", 763.44, 390.0], ["TopMetal1", 763.44, 474.0], ["TopMetal1", 763.44, 558.0], ["TopMetal1", 763.44, 642.0], ["TopMetal1", 763.44, 726.0],
  ["TopMetal1", 801.24, 54.0], ["TopMetal1", 801.24, 138.0], ["TopMetal1", 801.24, 222.0], ["TopMetal1", 801.24, 306.0], ["TopMetal1", 801.24, 390.0], ["TopMetal1", 801.24, 474.0], ["TopMetal1", 801.24, 558.0], ["TopMetal1", 801.24, 642.0], ["TopMetal1", 801.24, 726.0],
  ["TopMetal1", 839.04, 54.0], ["TopMetal1", 839.04, 138.0], ["TopMetal1", 839.04, 222.0], ["TopMetal1", 839.04, 306.0], ["TopMetal1", 839.04, 390.0], ["TopMetal1", 839.04, 474.0], ["TopMetal1", 839.04, 558.0], ["TopMetal1", 839.04, 642.0], ["TopMetal1", 839.04, 726.0],
  ["TopMetal1", 876.84, 54.0], ["TopMetal1", 876.84, 138.0], ["TopMetal1", 876.84, 222.0], ["TopMetal1", 876.84, 306.0], ["TopMetal1", 876.84, 390.0], ["TopMetal1", 876.84, 474.0], ["TopMetal1", 876.84, 558.0], ["TopMetal1", 876.84, 642.0], ["TopMetal1", 876.84, 726.0],
  ["TopMetal1", 914.64, 54.0], ["TopMetal1", 914.64, 138.0], ["TopMetal1", 914.64, 222.0], ["TopMetal1", 914.64, 306.0], ["TopMetal1", 914.64, 390.0], ["TopMetal1", 914.64, 474.0], ["TopMetal1", 914.64, 558.0], ["TopMetal1", 914.64, 642.0], ["TopMetal1", 914.64, 726.0],
  ["TopMetal1", 952.44, 54.0], ["TopMetal1", 952.44, 138.0], ["TopMetal1", 952.44, 222.0], ["TopMetal1", 952.44, 306.0], ["TopMetal1", 952.44, 390.0], ["TopMetal1", 952.44, 474.0], ["TopMetal1", 952.44, 558.0], ["TopMetal1", 952.44, 642.0], ["TopMetal1", 952.44, 726.0],
  ["TopMetal1", 990.24, 54.0], ["TopMetal1", 990.24, 138.0], ["TopMetal1", 990.24, 222.0], ["TopMetal1", 990.24, 306.0], ["TopMetal1", 990.24, 390.0], ["TopMetal1", 990.24, 474.0], ["TopMetal1", 990.24, 558.0], ["TopMetal1", 990.24, 642.0], ["TopMetal1", 990.24, 726.0],
  ["TopMetal1", 1028.04, 54.0], ["TopMetal1", 1028.04, 138.0], ["TopMetal1", 1028.04, 222.0], ["TopMetal1", 1028.04, 306.0], ["TopMetal1", 1028.04, 390.0], ["TopMetal1", 1028.04, 474.0], ["TopMetal1", 1028.04, 558.0], ["TopMetal1", 1028.04, 642.0], ["TopMetal1", 1028.04, 726.0],
  ["TopMetal1", 1065.84, 54.0], ["TopMetal1", 1065.84, 138.0], ["TopMetal1", 1065.84, 222.0], ["TopMetal1", 1065.84, 306.0], ["TopMetal1", 1065.84, 390.0], ["TopMetal1", 1065.84, 474.0], ["TopMetal1", 1065.84, 558.0], ["TopMetal1", 1065.84, 642.0], ["TopMetal1", 1065.84, 726.0],
  ["TopMetal1", 1103.64, 54.0], ["TopMetal1", 1103.64, 138.0], ["TopMetal1", 1103.64, 222.0], ["TopMetal1", 1103.64, 306.0], ["TopMetal1", 1103.64, 390.0], ["TopMetal1", 1103.64, 474.0], ["TopMetal1", 1103.64, 558.0], ["TopMetal1", 1103.64, 642.0], ["TopMetal1", 1103.64, 726.0],
  ["TopMetal1", 1141.44, 54.0], ["TopMetal1", 1141.44, 138.0], ["TopMetal1", 1141.44, 222.0], ["TopMetal1", 1141.44, 306.0], ["TopMetal1", 1141.44, 390.0], ["TopMetal1", 1141.44, 474.0], ["TopMetal1", 1141.44, 558.0], ["TopMetal1", 1141.44, 642.0], ["TopMetal1", 1141.44, 726.0],
  ["TopMetal1", 1179.24, 54.0], ["TopMetal1", 1179.24, 138.0], ["TopMetal1", 1179.24, 222.0], ["TopMetal1", 1179.24, 306.0], ["TopMetal1", 1179.24, 390.0], ["TopMetal1", 1179.24, 474.0], ["TopMetal1", 1179.24, 558.0], ["TopMetal1", 1179.24, 642.0], ["TopMetal1", 1179.24, 726.0],
  ["TopMetal1", 1217.04, 54.0], ["TopMetal1", 1217.04, 138.0], ["TopMetal1", 1217.04, 222.0], ["TopMetal1", 1217.04, 306.0], ["TopMetal1", 1217.04, 390.0], ["TopMetal1", 1217.04, 474.0], ["TopMetal1", 1217.04, 558.0], ["TopMetal1", 1217.04, 642.0], ["TopMetal1", 1217.04, 726.0]
]
