include = "signoff/ntt_entry.limits.toml"
name = "ntt_entry-range_check"
design = "eco/range_check/ntt_entry.json"

# The range-check ECO on the released entry (doc/eco_range_check.rst).
[vars]
build = "build/eco/range_check/ntt_entry"
released = "build/ntt_entry/results/asap7/ntt_entry/base"

[files]
synth = "$build/synth/synth.v"
def = "$build/results/asap7/ntt_entry/range_check/6_final.def"
gds = "$build/results/asap7/ntt_entry/range_check/6_final.gds"

# FROZEN LAYOUT
# The ECO keeps the released entry's ports, pins and their order, outline and placement, and
# its clock tree but for the new registers' sinks.
[frozen]
start = "$released/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_37533_", "_37534_", "_37535_", "rebuffer6639", "rebuffer6640", "rebuffer6641", "rebuffer6642",
  "beat_pass1_q$_DFF_P_", "range_clear_q$_DFF_P_", "range_error$_DFF_P_", "range_hit_q$_DFF_P_", "status_next[0]$_DFF_P_", "status_next[1]$_DFF_P_", "status_next[2]$_DFF_P_", "status_next[3]$_DFF_P_",
]
reason = "the released gates listed are those of the replaced cones that the new cones leave unloaded, and the ECO removes them; the new registers of the range check are new sinks of the clock tree"

# ECO TARGETS
# The patched cones hold 364 cells as synthesized and the replaced cones 25 cells in the
# released layout (build/eco/range_check/ntt_entry/cones.txt and eco/entry_eco.txt). The
# rerouted nets are bounded by the ECO's planned count, 707.
[[goal]]
figure = "cells_added"
max = 546

[[goal]]
figure = "cells_removed"
max = 25

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 707

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ntt_entry.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ntt_entry.sdc"]
vars = { TIMING_MODE = "shift" }

# PORT BUDGETS
# Minimums in the constraints are in ps, so each bound here lies a fraction of a ps above.
[[timing.port]]
name = ["ret_in*"]
modes = ["func"]
input_pct = [17.367, 76.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["out_room"]
modes = ["func"]
input_pct = [17.367, 78.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["bank_read_data*"]
modes = ["func"]
input_pct = [2.942, 66.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [2.942, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["coef_in_valid", "coef_in_lanes*", "coef_in_user", "coef_in_last", "twid_in_valid", "twid_in_data*", "twid_in_last"]
modes = ["func"]
input_pct = [10.225, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["coef_in_ready", "twid_in_ready"]
modes = ["func"]
output_pct = [5.883, 62.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["chain_out*"]
modes = ["func"]
output_pct = [6.303, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["twid_out*"]
modes = ["func"]
output_pct = [6.303, 73.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["bank_enable*", "bank_write", "bank_address*", "bank_write_data*"]
modes = ["func"]
output_pct = [-1.4, 62.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["advance_out"]
modes = ["func"]
output_pct = [-1.4, 62.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["status*"]
modes = ["func"]
output_pct = [13.026, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ret_in*", "out_room"]
modes = ["shift"]
input_pct = [2.481, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["bank_read_data*", "rst_n"]
modes = ["shift"]
input_pct = [0.421, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["coef_in_valid", "coef_in_lanes*", "coef_in_user", "coef_in_last", "twid_in_valid", "twid_in_data*", "twid_in_last"]
modes = ["shift"]
input_pct = [1.461, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["coef_in_ready", "twid_in_ready"]
modes = ["shift"]
output_pct = [0.841, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["chain_out*", "twid_out*"]
modes = ["shift"]
output_pct = [0.901, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["bank_enable*", "bank_write", "bank_address*", "bank_write_data*", "advance_out"]
modes = ["shift"]
output_pct = [-0.199, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["status*"]
modes = ["shift"]
output_pct = [1.861, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = [
  "bank_write_data[28]", "bank_write_data[29]", "bank_write_data[30]", "bank_write_data[31]",
  "bank_write_data[67]", "bank_write_data[68]", "bank_write_data[69]", "bank_write_data[70]",
  "bank_write_data[106]", "bank_write_data[107]", "bank_write_data[108]", "bank_write_data[109]",
  "bank_write_data[145]", "bank_write_data[146]", "bank_write_data[147]", "bank_write_data[148]",
  "bank_write_data[184]", "bank_write_data[185]", "bank_write_data[186]", "bank_write_data[187]",
  "bank_write_data[223]", "bank_write_data[224]", "bank_write_data[225]", "bank_write_data[226]",
  "bank_write_data[262]", "bank_write_data[263]", "bank_write_data[264]", "bank_write_data[265]",
  "bank_write_data[301]", "bank_write_data[302]", "bank_write_data[303]", "bank_write_data[304]",
  "bank_write_data[340]", "bank_write_data[341]", "bank_write_data[342]", "bank_write_data[343]",
  "bank_write_data[379]", "bank_write_data[380]", "bank_write_data[381]", "bank_write_data[382]",
  "bank_write_data[418]", "bank_write_data[419]", "bank_write_data[420]", "bank_write_data[421]",
  "bank_write_data[457]", "bank_write_data[458]", "bank_write_data[459]", "bank_write_data[460]",
  "bank_write_data[496]", "bank_write_data[497]", "bank_write_data[498]", "bank_write_data[499]",
  "bank_write_data[535]", "bank_write_data[536]", "bank_write_data[537]", "bank_write_data[538]",
  "bank_write_data[574]", "bank_write_data[575]", "bank_write_data[576]", "bank_write_data[577]",
  "bank_write_data[613]", "bank_write_data[614]", "bank_write_data[615]", "bank_write_data[616]",
  "bank_write_data[652]", "bank_write_data[653]", "bank_write_data[654]", "bank_write_data[655]",
  "bank_write_data[691]", "bank_write_data[692]", "bank_write_data[693]", "bank_write_data[694]",
  "bank_write_data[730]", "bank_write_data[731]", "bank_write_data[732]", "bank_write_data[733]",
  "bank_write_data[769]", "bank_write_data[770]", "bank_write_data[771]", "bank_write_data[772]",
  "bank_write_data[808]", "bank_write_data[809]", "bank_write_data[810]", "bank_write_data[811]",
  "bank_write_data[847]", "bank_write_data[848]", "bank_write_data[849]", "bank_write_data[850]",
  "bank_write_data[886]", "bank_write_data[887]", "bank_write_data[888]", "bank_write_data[889]",
  "bank_write_data[925]", "bank_write_data[926]", "bank_write_data[927]", "bank_write_data[928]",
  "bank_write_data[964]", "bank_write_data[965]", "bank_write_data[966]", "bank_write_data[967]",
  "bank_write_data[1003]", "bank_write_data[1004]", "bank_write_data[1005]", "bank_write_data[1006]",
  "bank_write_data[1042]", "bank_write_data[1043]", "bank_write_data[1044]", "bank_write_data[1045]",
  "bank_write_data[1081]", "bank_write_data[1082]", "bank_write_data[1083]", "bank_write_data[1084]",
  "bank_write_data[1120]", "bank_write_data[1121]", "bank_write_data[1122]", "bank_write_data[1123]",
  "bank_write_data[1159]", "bank_write_data[1160]", "bank_write_data[1161]", "bank_write_data[1162]",
  "bank_write_data[1198]", "bank_write_data[1199]", "bank_write_data[1200]", "bank_write_data[1201]",
  "bank_write_data[1237]", "bank_write_data[1238]", "bank_write_data[1239]", "bank_write_data[1240]",
]
reason = "bits 31:28 of each bank's write word are zero, because a coefficient has 28 bits; the banks do not use them"

# MACROS
# The entry holds no macro. The top's bench, which tests it, holds all three.
[[macro]]
name = "fakeram7_2048x39"
model = ["tests/models/ram_fault_pkg.sv", "tests/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tests/models/fakeregfile_64x64.sv"]

# SCAN
# The interface has scan_out at 0 in the functional mode, which the testbench checks on
# every netlist, so the stitching must gate each scan_out with scan_en.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, each scan_in to a chain's first flop and each scan_out, tied low in the RTL, to a chain's end, so neither is compared; with scan_en held at 0 every flop takes its functional data"
