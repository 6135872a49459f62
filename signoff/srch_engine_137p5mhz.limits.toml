# Plainsong-SRCH correlator engine partition, 137.5 MHz speed grade: the
# specification's limits. As the 125 MHz grade, with clk at 137.5 MHz
kind = "block"
kit = "ihp-sg13g2"
cells = 50000                      # twice the engine's own estimate of 25,000

[limits]
ir_drop_pct = 2.0                  # the partition's share of 3% per rail; the top has 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.272                  # 137.5 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Scan capture at the tester's clock, as in shift
[[timing.clock]]
name = ["clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: 1,156.32 x 733.32 um, from 62% utilization
[[goal]]
figure = "die_area_um2"
max = 848000
