include = ["signoff/falaise_ntt.limits.toml", "signoff/falaise_ntt.bumps.toml"]
name = "falaise_ntt-range_check"
design = "eco/range_check/falaise_ntt.json"
patience = 2.0

# The released top with the range-check ECO's entry (doc/eco_range_check.rst). The top's own
# layout is the released one. Its GDS is merged again with the ECO'd entry's GDS.
[vars]
top = "build/eco/range_check/falaise_ntt"
views = "build"
entry = "build/eco/range_check/ntt_entry"
# The ECO'd entry's sign-off run, which the level check reads: make signoff writes it here, and
# a run by hand names its own folder with -D runs=FOLDER.
runs = "build/signoff/make"

[files]
synth = "$top/synth/synth.v"
def = "$top/results/asap7/falaise_ntt/range_check/6_final.def"
gds = "$top/results/asap7/falaise_ntt/range_check/6_final.gds"

# FROZEN LAYOUT
# Every part of the top's own layout is the released one: its final DEF is the released DEF,
# byte for byte (make eco-range_check-released and the ECO's top step), which the sign-off
# command refuses as a start of its own. The netlist and ports are compared from the released
# netlist.
[frozen]
start = "build/falaise_ntt/results/asap7/falaise_ntt/base/6_final.v"
keep = ["ports", "netlist"]
reason = "the range-check ECO changes only the entry, whose new views and GDS the top reads"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/falaise_ntt.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/falaise_ntt.sdc"]
vars = { TIMING_MODE = "shift" }

# MACROS
[[macro]]
name = "fakeram7_2048x39"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_2048x39.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib"
model = ["tests/models/ram_fault_pkg.sv", "tests/models/fakeram7_2048x39.sv"]

# The register files sit inside the stage pairs, whose RTL the top's bench runs.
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

# PARTITIONS
[[macro]]
name = "ntt_stage_pair"
lef = "$views/ntt_stage_pair/views/ntt_stage_pair.lef"
gds = "$views/ntt_stage_pair/results/asap7/ntt_stage_pair/base/6_final.gds"
lib = { slow = "$views/ntt_stage_pair/views/ntt_stage_pair_slow.lib", fast = "$views/ntt_stage_pair/views/ntt_stage_pair_fast.lib", typical = "$views/ntt_stage_pair/views/ntt_stage_pair_typical.lib" }

[[macro]]
name = "ntt_entry"
report = "$runs/ntt_entry_range_check/report.json"
lef = "$entry/views/ntt_entry.lef"
gds = "$entry/results/asap7/ntt_entry/range_check/6_final.gds"
lib = { slow = "$entry/views/ntt_entry_slow.lib", fast = "$entry/views/ntt_entry_fast.lib", typical = "$entry/views/ntt_entry_typical.lib" }

# UNUSED LANE BITS
# A lane carries a 28-bit coefficient in 32 bits. The interface has bits 31:28 of each
# output lane at zero and ignores them in each input lane.
[[allow]]
what = "constant_output"
names = [
  "m_coef_tdata[28]", "m_coef_tdata[29]", "m_coef_tdata[30]", "m_coef_tdata[31]",
  "m_coef_tdata[60]", "m_coef_tdata[61]", "m_coef_tdata[62]", "m_coef_tdata[63]",
  "m_coef_tdata[92]", "m_coef_tdata[93]", "m_coef_tdata[94]", "m_coef_tdata[95]",
  "m_coef_tdata[124]", "m_coef_tdata[125]", "m_coef_tdata[126]", "m_coef_tdata[127]",
]
reason = "bits 31:28 of each output lane are zero, as the interface states"

[[allow]]
what = "unread_input"
names = [
  "s_coef_tdata[28]", "s_coef_tdata[29]", "s_coef_tdata[30]", "s_coef_tdata[31]",
  "s_coef_tdata[60]", "s_coef_tdata[61]", "s_coef_tdata[62]", "s_coef_tdata[63]",
  "s_coef_tdata[92]", "s_coef_tdata[93]", "s_coef_tdata[94]", "s_coef_tdata[95]",
  "s_coef_tdata[124]", "s_coef_tdata[125]", "s_coef_tdata[126]", "s_coef_tdata[127]",
]
reason = "bits 31:28 of each input lane are ignored, as the interface states"

# SCAN
# The interface has scan_out at 0 in the functional mode, which the testbench checks on
# every netlist, so the stitching must gate each scan_out with scan_en.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, each scan_in to a chain's first flop and each scan_out, tied low in the RTL, to a chain's end, so neither is compared; with scan_en held at 0 every flop takes its functional data"
