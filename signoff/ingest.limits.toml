# partition ingest: placed four times in drb
kind = "block"
kit = "ihp-sg13g2"
cells = 67000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline at the second RTL freeze: 1,565.76 x 2,347.38 um, 2:3 at 52%
[[goal]]
figure = "die_area_um2"
max = 3676000
