include = "signoff/ntt_entry.limits.toml"
design = "designs/ntt_entry.json"

# A snapshot of the flow's folder can be judged with -D build=FOLDER.
[vars]
build = "build/ntt_entry"

[files]
synth = "$build/synth/synth.v"
def = "$build/results/asap7/ntt_entry/base/6_final.def"
gds = "$build/results/asap7/ntt_entry/base/6_final.gds"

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
