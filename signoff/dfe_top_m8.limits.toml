# Tieke-DFE top level, eight-multiplier grade on the updated kit
kind = "block"
kit = "ihp-sg13g2"
cells = 45000                      # ceiling: twice the top's 22,500-cell estimate on the updated kit

[limits]
ir_drop_pct = 1.0                  # top grid share of the 3% static drop per rail

[routing]
top_layer = "TopMetal1"            # signals up to TopMetal1 outside the partitions
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.474                  # 118 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_link"]
modes = ["func"]
period_ns = 10.416                 # 96 MHz, asynchronous to the core
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_link"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Link stream from the abutting receiver
[[timing.port]]
name = ["in_valid", "in_data"]
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 4.2]

# Output stream to the framer, across the die
[[timing.port]]
name = ["out_valid", "out_data"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 4.2]

# Scan chains at the tester
[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 12.0]

# Drive and load of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Sustained pair rate of the workload run at five cycles a pair, within a view
[[goal]]
figure = "bench_mpairs_per_s"
min = 94.0

# Outline at the grade's RTL freeze: 3,979.68 x 2,487.30 um, 1.6:1 around the grade partitions
[[goal]]
figure = "die_area_um2"
max = 9898700.0
