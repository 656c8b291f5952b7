# Tieke-DFE partition, eight-multiplier grade on the updated kit
kind = "block"
kit = "ihp-sg13g2"
cells = 74000                      # ceiling: twice the 37,000-cell estimate at eight multipliers

[limits]
ir_drop_pct = 2.0                  # partition share of the 3% static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # power on Metal5 and TopMetal1

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.474                  # 118 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# Outline at the grade's RTL freeze: 1,470.72 x 1,190.70 um, sized for 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1751200.0
