# vvp_lane: one lane partition, placed four times in vvp
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # ceiling: twice the 15,000-cell estimate

[timing]
max_delay_ns = 8.695               # crossings between ring_clk and core_clk, one core period

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0                   # 25 MHz register ring
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.26]

[limits]
ir_drop_pct = 1.5                  # half of the 3% VDD and VSS budget; the top takes the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline: four 2P 512x32 SRAMs and 238,555 um2 of cells at RTL freeze, at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1640000
