# Plainsong-SRCH top level, 137.5 MHz speed grade: the specification's limits.
# As the 125 MHz grade, with core_clk at 137.5 MHz and axi_clk at half of it;
# port budgets, uncertainty, scan clocks and outline unchanged
kind = "block"
kit = "ihp-sg13g2"
cells = 44000                      # twice the top's own estimate of 22,000

[limits]
ir_drop_pct = 1.0                  # the top's share of 3% per rail; the engine partition has 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks. Named entries bind first; scan shift runs every clock at 25 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.272                  # 137.5 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 14.544                 # core_clk divided by two
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func"]
period_ns = 101.725
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Scan capture at the tester's clock, as in shift
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# Port budgets, functional mode
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name = ["res_data*", "res_valid"]
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["smp_data*", "smp_valid", "smp_pn_roll"]
modes = ["func"]
input_ns = [0.0, 45.0]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Port budgets, scan capture
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
optional = true

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained search rate: core cycles per pass of one engine
[[goal]]
figure = "bench_pass_cycles"
max = 256

# Outline at RTL freeze: 3,126.24 x 2,233.98 um (1.399:1), from 62%
# utilization in the partition; within the 7 mm2 of the requirements
[[goal]]
figure = "die_area_um2"
max = 6984000
