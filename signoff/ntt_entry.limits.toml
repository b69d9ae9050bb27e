kind = "block"
kit = "asap7"
cells = 60000                       # twice the estimate of 30,000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "die_area_um2"               # outline at 60% starting utilization (30.40 x 333.2 um), plus 1% for whole sites
max = 10230
