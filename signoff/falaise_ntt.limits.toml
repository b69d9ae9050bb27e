kind = "block"
kit = "asap7"
cells = 40000                       # twice the top level's own estimate of 20,000

[limits]
ir_drop_pct = 2.5                   # the top's share of 3%; each partition takes 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_2048x39 = 3.0             # every bank taken as active, which covers any four active at once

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

[[timing.port]]
name = ["s_twid_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_transform_cycles"   # back-to-back 65,536-point transforms
max = 33280

[[goal]]
figure = "die_area_um2"               # outline with every partition at its starting utilization (716.09 x 356.94 um), plus 1%
max = 258160
