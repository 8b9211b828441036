# ============================================================================
# vvp_lane.toml  Sign-off configuration of the lane partition
# ============================================================================
include = "signoff/vvp_lane.limits.toml"
design = "designs/vvp_lane.json"

# Port budgets: 8.695 - 3.0 ns outside on the core side, the same share of
# the 40 ns ring period (26.2 ns outside), and 16 ns on every port in shift
[[timing.port]]
name = ["in_*", "rd_*", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 5.695]
output_ns = [0.0, 5.695]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ring_*", "scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 26.2]
output_ns = [0.0, 26.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[files]
synth = "build/flow/vvp_lane/results/ihp-sg13g2/vvp_lane/base/1_2_yosys.v"
odb   = "build/flow/vvp_lane/results/ihp-sg13g2/vvp_lane/base/6_final.odb"
gds   = "build/flow/vvp_lane/results/ihp-sg13g2/vvp_lane/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vvp_lane.sdc", "constraints/vvp_lane_scan_func.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/vvp_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Macros
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/sram_2p512x32_model.sv"]

# Macros of the top, which the bench simulates around the lane
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name  = "vvp_pll"
lef   = "views/pll/vvp_pll.lef"
lib   = { slow = "views/pll/vvp_pll_slow.lib", typical = "views/pll/vvp_pll_typ.lib", fast = "views/pll/vvp_pll_fast.lib" }
model = ["tb/models/vvp_pll_model.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops after synthesis and stitches the chains after placement"

# Extra bench
# The bench with the partition monitor bound in. It reads the lane ports, the
# distributor's marker pop and the merger's write, so it needs the top's RTL
# around the lane. The top level flattens its design for mutants, so the
# monitor runs here only, over the whole RTL.
[[extra_bench]]
top      = "vvp_tb"
files    = [
    "rtl/vvp_pll.sv",
    "rtl/vvp_sram_1p256x64.sv",
    "rtl/vvp_gray_pointer.sv",
    "rtl/vvp_fifo_storage.sv",
    "rtl/vvp_flush_control.sv",
    "rtl/vvp_in_fifo.sv",
    "rtl/vvp_out_fifo.sv",
    "rtl/vvp_distributor.sv",
    "rtl/vvp_merger.sv",
    "rtl/vvp_ring_root.sv",
    "rtl/vvp_clock_reset.sv",
    "rtl/vvp.sv",
    "tb/models/sram_2p512x32_model.sv",
    "tb/models/vvp_pll_model.sv",
    "tb/vvp_tb.sv",
    "tb/vvp_partition_monitor.sv"
]
plusargs = ["+test=workload", "+test=throughput", "+test=collision", "+test=markers", "+test=mismatch", "+test=frame_end", "+test=backpressure", "+test=ring", "+test=reset_each", "+test=reset_min", "+test=ring_reset", "+test=flush"]

# The partition alone, for what the top never sends: a packet at the ring
# reset's release, grants after a core reset has cut a readout, a ring reset
# on its own, and a core reset in test mode with the core clock stopped
[[extra_bench]]
top      = "lane_tb"
files    = ["tb/models/sram_2p512x32_model.sv", "tb/ring_master.sv", "tb/lane_tb.sv"]
plusargs = ["+test=lane"]

# Clock-domain crossings
# In shift test_mode bypasses the reset synchronizers, so each reset port
# reaches its domain's registers directly.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test mode: the reset synchronizers are bypassed and each domain takes its reset straight from its port (interface specification, Test mode), while the tester holds the clocks"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.release_q", "u_core_reset.stage"]
reason = "asynchronous reset port, released through the lane's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.release_q", "u_ring_reset.stage"]
reason = "asynchronous reset port, released through the lane's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.acknowledge", "u_ring_node.ring_request"]
reason = "one-bit request (inverted on its way in) and acknowledge of the ring node's four-phase handshake between ring_clk and core_clk"

[[crossing]]
scheme = "reset"
from   = ["u_ring_node.core_alive"]
reason = "core-domain out-of-reset flag, read in ring_clk through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_write", "u_ring_node.core_address", "u_ring_node.core_write_data"]
reason = "ring-domain request words, held from before the request is raised until it is acknowledged, taken in core_clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.read_hold"]
reason = "core-domain read data, held from the core's answer until the ring takes it after the synchronized acknowledge"
