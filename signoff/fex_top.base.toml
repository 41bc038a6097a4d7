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
