# ============================================================================
# vvp.toml  Sign-off configuration of the top level
# ============================================================================
include = "signoff/vvp.limits.toml"
design  = "designs/vvp.json"
patience = 4

# The routed top of the flow, or of its ECO stage with -D variant=eco
[vars]
variant = "base"

[files]
synth = "build/flow/vvp/results/ihp-sg13g2/vvp/base/1_2_yosys.v"
odb   = "build/flow/vvp/results/ihp-sg13g2/vvp/$variant/6_final.odb"
gds   = "build/flow/vvp/results/ihp-sg13g2/vvp/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vvp.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/vvp.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Macros
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/sram_2p512x32_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name  = "vvp_pll"
lef   = "views/pll/vvp_pll.lef"
lib   = { slow = "views/pll/vvp_pll_slow.lib", typical = "views/pll/vvp_pll_typ.lib", fast = "views/pll/vvp_pll_fast.lib" }
model = ["tb/models/vvp_pll_model.sv"]

[[macro]]
name = "vvp_lane"
lef  = "build/flow/vvp_lane/results/ihp-sg13g2/vvp_lane/base/vvp_lane.lef"
gds  = "build/flow/vvp_lane/results/ihp-sg13g2/vvp_lane/base/6_final.gds"
lib  = { slow = "build/flow/vvp_lane/abstract/vvp_lane_slow.lib", typical = "build/flow/vvp_lane/abstract/vvp_lane_typ.lib", fast = "build/flow/vvp_lane/abstract/vvp_lane_fast.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops after synthesis and stitches the chains after placement"

# Clock-domain crossings
# In shift test_mode bypasses the reset synchronizers, so each reset port
# reaches its domain's registers directly.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "bf_rst_n", "fb_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test mode: the reset synchronizers are bypassed and each domain takes its reset straight from its port (interface specification, Test mode), while the tester holds the clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_in_fifo*.u_flush.read_flush", "u_in_fifo*.u_flush.write_running", "u_in_fifo*.u_read_pointer.binary[5]", "u_in_fifo*.u_read_pointer.gray", "u_in_fifo*.u_write_pointer.gray", "u_out_fifo.u_flush.read_flush", "u_out_fifo.u_flush.write_running", "u_out_fifo.u_read_pointer.binary[5]", "u_out_fifo.u_read_pointer.gray", "u_out_fifo.u_write_pointer.gray", "u_pll.LOCK", "u_ring_root.u_node.acknowledge", "u_ring_root.u_node.ring_request"]
reason = "Gray FIFO pointers (the binary MSB is the Gray MSB, merged by synthesis), the FIFO flush handshake flags, the PLL lock and the ring node's request (inverted on its way in) and acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_clock_reset.u_ring_reset.release_q", "u_clock_reset.u_ring_reset.stage"]
reason = "asynchronous reset port, released through its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fb_rst_n"]
to     = ["u_clock_reset.u_fb_reset.release_q", "u_clock_reset.u_fb_reset.stage"]
reason = "asynchronous reset port, released through its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clock_reset.u_core_reset.release_q", "u_clock_reset.u_core_reset.stage"]
reason = "asynchronous reset port, gated with the PLL enable and lock, released through its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["bf_rst_n"]
to     = ["u_clock_reset.u_bf_reset.release_q", "u_clock_reset.u_bf_reset.stage"]
reason = "asynchronous reset port, released through its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_in_fifo3.u_flush.read_in_reset", "u_out_fifo.u_flush.read_in_reset", "u_pll.LOCK", "u_ring_root.core_alive", "u_ring_root.enable"]
reason = "reset-derived flags (a FIFO read side in reset, the core domain out of reset, the PLL enable and lock), read in the other domain through two-stage synchronizers or as the core reset's asynchronous term"

[[crossing]]
scheme = "qualified"
from   = ["u_in_fifo*.u_storage.g_entry[*].value"]
reason = "input FIFO words, written before the synchronized write pointer shows them and read by the read pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_out_fifo.u_storage.g_entry[*].value"]
reason = "output FIFO words, written before the synchronized write pointer shows them and read by the read pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_root.u_node.core_write", "u_ring_root.u_node.core_address", "u_ring_root.u_node.core_write_data"]
reason = "ring-domain request words, held from before the request is raised until it is acknowledged, taken in core_clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_root.u_node.read_hold"]
reason = "core-domain read data, held from the core's answer until the ring takes it after the synchronized acknowledge"
