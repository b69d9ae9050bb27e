include = "signoff/ntt_stage_pair.limits.toml"
design = "designs/ntt_stage_pair.json"

[files]
synth = "build/ntt_stage_pair/synth/synth.v"
def = "build/ntt_stage_pair/results/asap7/ntt_stage_pair/base/6_final.def"
gds = "build/ntt_stage_pair/results/asap7/ntt_stage_pair/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ntt_stage_pair.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ntt_stage_pair.sdc"]
vars = { TIMING_MODE = "shift" }

# PORT BUDGETS
# Minimums in the constraints are in ps, so each bound here lies a fraction of a ps above.
[[timing.port]]
name = ["chain_in*"]
modes = ["func"]
input_pct = [2.95, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["advance", "rst_n"]
modes = ["func"]
input_pct = [2.95, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["twid_in*"]
modes = ["func"]
input_pct = [10.65, 78.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["position*"]
modes = ["func"]
input_pct = [25.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["chain_out*"]
modes = ["func"]
output_pct = [-1.4, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["chain_in*", "advance", "rst_n"]
modes = ["shift"]
input_pct = [0.421, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["twid_in*"]
modes = ["shift"]
input_pct = [1.521, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["position*"]
modes = ["shift"]
input_pct = [25.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["chain_out*"]
modes = ["shift"]
output_pct = [-0.199, 40.0]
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
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tests/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["tests/models/fakeregfile_64x64.sv"]

# The scratchpad banks stand in the top's bench, which tests this level.
[[macro]]
name = "fakeram7_2048x39"
model = ["tests/models/ram_fault_pkg.sv", "tests/models/fakeram7_2048x39.sv"]

# SCAN
# The interface has scan_out at 0 in the functional mode, which the testbench checks on
# every netlist, so the stitching must gate each scan_out with scan_en.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, each scan_in to a chain's first flop and each scan_out, tied low in the RTL, to a chain's end, so neither is compared; with scan_en held at 0 every flop takes its functional data"
