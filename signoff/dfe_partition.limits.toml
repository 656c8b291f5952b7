# Tieke-DFE partition: the specification's limits for the hardened partition
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                      # ceiling: twice the 18,000-cell estimate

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

# Outline at RTL freeze: 1,400.16 x 1,149.12 um, sized for 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1609000.0
