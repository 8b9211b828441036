# vvp: top level with four vvp_lane partitions, the geometry table and the PLL
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # ceiling: twice the 13,000-cell estimate of the top's own logic

[timing]
max_delay_ns = 8.695               # crossings and asynchronous inputs, one core period

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695                  # 115 MHz from the PLL
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["bf_clk", "fb_clk"]
modes = ["func"]
period_ns = 10.0                   # 100 MHz beamformer and frame-buffer links
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ring_clk", "pll_ref_clk"]
modes = ["func"]
period_ns = 40.0                   # 25 MHz register ring and PLL reference
uncertainty_ns = [0.05, 0.26]

# Clocks, scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz through the test mux
uncertainty_ns = [0.05, 0.26]

# Ports, functional mode
[[timing.port]]
name = ["bf*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["fb*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ring*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["pll*", "core*", "scan*", "test*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# Ports, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 1.5                  # half of the 3% VDD and VSS budget, and within VDDA's 2%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Throughput: lost core cycles per retired scan position, each lane, with full input FIFOs
[[goal]]
figure = "bench_lane_lost_cycles_per_retire"
max = 32

# Outline: the 2:1 die that holds four partitions at 52%, the PLL column and the spine
[[goal]]
figure = "die_area_um2"
max = 8330000
