# Asynchronous reset pins: asserted at once, released through the two-flop reset synchronizers of
# the clock and reset unit (specification, Clocks, resets and modes). The shift mode bypasses them
# by test_mode and only shifts scan chains, so the entries hold for the functional mode.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n", "link_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins released through two-flop reset synchronizers in each clock domain"

# Output FIFO between core_clk and link_clk: Gray-coded pointers, and the flush phases, which step
# through a Gray cycle, each through a two-flop synchronizer (specification, Clocks, resets and
# modes).
[[crossing]]
scheme = "synchroniser"
from = ["u_ofifo.rd_gray[*]_reg", "u_ofifo.rd_phase[*]_reg", "u_ofifo.u_rd_peer_ptr.d[*]_reg", "u_ofifo.u_rd_seen.d[*]_reg"]
reason = "Gray-coded FIFO pointers and Gray-cycled flush phases through two-flop synchronizers"

# The output FIFO's joint reset is sampled on core_clk and asserts the link side's reset
# synchronizer from that register, which releases it on link_clk (specification, Clocks, resets and
# modes).
[[crossing]]
scheme = "reset"
from = ["u_clkrst.fifo_joint_n_reg"]
modes = ["func"]
reason = "joint FIFO reset from its core_clk register into the link side's two-flop reset synchronizer"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports with the top's own chain outputs tied low"

[[timing.port]]
name = "ctl_phase"
modes = ["func"]
output_ns = [0.0, 4.15]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.15]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 20.0]

# The chip's supply is taken to reach the block only at the west ends of the TopMetal2 straps, on
# the edge that faces the pad ring (Integration notes, Power). No strap ends on the south edge, and
# the east ends are left unfed because they lie against the serializer or beside it.
[power]
sources.VDD = [
  ["TopMetal2", 1.0, 104.0], ["TopMetal2", 1.0, 188.0], ["TopMetal2", 1.0, 272.0], ["TopMetal2", 1.0, 356.0], ["TopMetal2", 1.0, 440.0], ["TopMetal2", 1.0, 524.0],
  ["TopMetal2", 1.0, 608.0], ["TopMetal2", 1.0, 692.0], ["TopMetal2", 1.0, 776.0], ["TopMetal2", 1.0, 860.0], ["TopMetal2", 1.0, 944.0], ["TopMetal2", 1.0, 1028.0],
  ["TopMetal2", 1.0, 1112.0], ["TopMetal2", 1.0, 1196.0], ["TopMetal2", 1.0, 1280.0], ["TopMetal2", 1.0, 1364.0], ["TopMetal2", 1.0, 1448.0], ["TopMetal2", 1.0, 1532.0],
  ["TopMetal2", 1.0, 1616.0], ["TopMetal2", 1.0, 1700.0], ["TopMetal2", 1.0, 1784.0], ["TopMetal2", 1.0, 1868.0], ["TopMetal2", 1.0, 1952.0], ["TopMetal2", 1.0, 2036.0],
  ["TopMetal2", 1.0, 2120.0], ["TopMetal2", 1.0, 2204.0], ["TopMetal2", 1.0, 2288.0], ["TopMetal2", 1.0, 2372.0], ["TopMetal2", 1.0, 2456.0]
]
sources.VSS = [
  ["TopMetal2", 1.0, 84.0], ["TopMetal2", 1.0, 168.0], ["TopMetal2", 1.0, 252.0], ["TopMetal2", 1.0, 336.0], ["TopMetal2", 1.0, 420.0], ["TopMetal2", 1.0, 504.0],
  ["TopMetal2", 1.0, 588.0], ["TopMetal2", 1.0, 672.0], ["TopMetal2", 1.0, 756.0], ["TopMetal2", 1.0, 840.0], ["TopMetal2", 1.0, 924.0], ["TopMetal2", 1.0, 1008.0],
  ["TopMetal2", 1.0, 1092.0], ["TopMetal2", 1.0, 1176.0], ["TopMetal2", 1.0, 1260.0], ["TopMetal2", 1.0, 1344.0], ["TopMetal2", 1.0, 1428.0], ["TopMetal2", 1.0, 1512.0],
  ["TopMetal2", 1.0, 1596.0], ["TopMetal2", 1.0, 1680.0], ["TopMetal2", 1.0, 1764.0], ["TopMetal2", 1.0, 1848.0], ["TopMetal2", 1.0, 1932.0], ["TopMetal2", 1.0, 2016.0],
  ["TopMetal2", 1.0, 2100.0], ["TopMetal2", 1.0, 2184.0], ["TopMetal2", 1.0, 2268.0], ["TopMetal2", 1.0, 2352.0], ["TopMetal2", 1.0, 2436.0]
]
