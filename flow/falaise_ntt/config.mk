# DESIGN
LEVEL_DIR  := $(abspath $(dir $(DESIGN_CONFIG)))
REPO_DIR   := $(abspath $(LEVEL_DIR)/../..)
COMMON_DIR := $(REPO_DIR)/flow/common

export PLATFORM        = asap7
export DESIGN_NAME     = falaise_ntt
export DESIGN_NICKNAME = falaise_ntt
export LEVEL_SDC      ?= $(REPO_DIR)/constraints/falaise_ntt.sdc
export SDC_FILE        = $(LEVEL_SDC)
export TIMING_MODE     = func
# The inputs are timed against the engine's reference register as well as the top's own
# (engine_reference.tcl), from the partitions' register latencies that top.mk writes.
export ENGINE_REFERENCE_TCL = $(LEVEL_DIR)/engine_reference.tcl
export ENGINE_LATENCY_DIR   = $(REPO_DIR)/build/falaise_ntt/engine
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/synth.v

# LIBRARIES
# The partitions come in as the views that their own flows write. A partition
# named in TOP_ESTIMATED takes the placeholder LEF that
# flow/falaise_ntt/estimate_view.py writes into build/falaise_ntt/estimate,
# with its pins where the bus plan puts them, and Liberty views written
# there from its placed database (flow/falaise_ntt/top.mk).
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
# A partition named in TOP_TREE_VIEWS keeps its own LEF, and its Liberty
# views are written from its clock-tree database, so that the top's tree
# sees its insertion delay while its own views come from placement. Both
# partitions now write their views from their routed layouts, so none is.
PARTITIONS          = ntt_stage_pair ntt_entry
TOP_ESTIMATED      ?=
TOP_TREE_VIEWS     ?=
partition_view      = $(REPO_DIR)/build/$(1)/views/$(1)$(2)
partition_lef       = $(if $(filter $(1),$(TOP_ESTIMATED)),$(REPO_DIR)/build/falaise_ntt/estimate/$(1).lef,$(call partition_view,$(1),.lef))
partition_lib       = $(if $(filter $(1),$(TOP_ESTIMATED) $(TOP_TREE_VIEWS)),$(REPO_DIR)/build/falaise_ntt/estimate/$(1)_$(2).lib,$(wildcard $(call partition_view,$(1),_$(2).lib)))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(foreach p,$(PARTITIONS),$(call partition_lef,$(p)))
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(foreach p,$(PARTITIONS),$(call partition_lib,$(p),slow))
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(foreach p,$(PARTITIONS),$(call partition_lib,$(p),fast))
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_FIGURES    = leak_price 0.3
export SYNTH_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1*
export SYNTH_BLACKBOXES = $(PARTITIONS)

# FLOORPLAN
# flow/falaise_ntt/field.tcl places every column from the masters' sizes.
# The bump columns and rows start at TOP_BUMP_X and TOP_BUMP_Y (VDD; VSS
# rows are 25 um north of them), 50 um apart. 15 columns are centred on
# the 716.256 um die, so that the last pad ends 0.128 um inside its east
# edge; at the first column's old place the fifteenth column fell outside
# the narrower die, and the east 53 um had no bump. With 14 columns on an
# earlier die, sign-off read 3.66% of drop on VDD over stage pair 3. The
# rows stand 4 um north of their first place, which brings the last VDD
# row 37 um from the north edge and keeps the first VSS row 45 um from
# the south edge.
export TOP_CHANNEL       = 12
export TOP_BANK_MASTER   = fakeram7_2048x39
export TOP_STAGE_MASTER  = ntt_stage_pair
export TOP_ENTRY_MASTER  = ntt_entry
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL     = $(LEVEL_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT  = scan_en
export MACRO_PLACE_HALO  = 1.08 1.08
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/blockages.tcl
export TAPCELL_TCL       = $(COMMON_DIR)/taps.tcl
export PDN_TCL           = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL      = $(LEVEL_DIR)/pdn_done.tcl
export TOP_PIN_STRIP     = 1.5
export TOP_BUMP_X        = 8.128
export TOP_BUMP_Y        = 19.97
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The top's own chains are scan_in[41:38], so the stitching step starts
# its numbering at SCAN_FIRST_CHAIN.
export PLACE_DENSITY         = 0.60
# Timing-driven global placement strings buffers along the long nets before
# the bus repeaters go in, and the repeaters then chained through them, so
# that one twiddle bit crossed the stage pairs three times. Repair after
# detailed placement times the design instead.
export GPL_TIMING_DRIVEN     = 0
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/bus_repair.tcl
# Repeaters of long nets, about their best spacing on M6 apart (see the
# floorplan document). Repair sizes them and takes out no buffer.
export TOP_BUS_BUFFER    = BUFx16f_ASAP7_75t_R
export TOP_BUS_SPACING   = 150
export SKIP_BUFFER_REMOVAL = 1
# Registers of the reset and advance trees, placed at their regions
export TOP_REGION_REGISTERS = reset_n_pin* reset_n_region_* advance_region_*
export TOP_LAYOUT_HOOKS  = $(REPO_DIR)/tools/top_layout.tcl
export SCAN_FIRST_CHAIN  = 38
export SCAN_START_AT_PIN = 1
export SCAN_CHAINS       = 4
export SCAN_MAX_LENGTH   = 2500
export SCAN_IN_PORT      = scan_in
export SCAN_OUT_PORT     = scan_out

# CLOCK TREE
# The port budgets are read again once the tree is built, before repair,
# and hold is repaired in the shift mode too.
export PRE_CTS_TCL       = $(LEVEL_DIR)/pre_cts.tcl
# The tree is built of SLVT buffers. With RVT ones it was 20 levels and up
# to 900 ps deep, and every port path paid the 5% derates at both ends on
# that latency; SLVT halved the latency and took global-route setup from
# -222 to -63 ps (runs/top_route.rst).
export CTS_BUF_LIST      = BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE  = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(LEVEL_DIR)/post_cts.tcl
# The top's port paths keep only a few tens of ps between hold at the fast
# corner and setup at the slow one, and each ps of hold padding at the fast
# corner costs about two at the slow corner, so the hold margin is small.
export HOLD_SLACK_MARGIN = 4

# ROUTING
# Detailed routing stops after eight rounds. With the grid's M5 straps kept
# clear of the partitions' edge pins it ends clean after four; before, it
# settled at 12 faults there and ran 20 minutes more without change.
export SKIP_INCREMENTAL_REPAIR = 0
export DETAILED_ROUTE_END_ITERATION = 8
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/post_grt.tcl
# The ECO on the routed layout takes its repair settings from the top's
# hooks, which keep the crosstalk buffering off, and reads each port's slack
# a corner a session, as the entry's ECO does.
export PARTITION_LAYOUT_HOOKS = $(LEVEL_DIR)/eco_hooks.tcl
export PORT_ECO_TCL      = $(REPO_DIR)/flow/ntt_entry/eco_hooks.tcl
# The scan outputs that come straight from a partition's pin get no port
# buffer in placement. They switch in the shift mode, so the ECO gives each
# port that meets logic with no buffer one at its pin.
export ECO_PORT_BUFFER   = BUFx4_ASAP7_75t_R
export PORT_SLACK_TCL    = $(REPO_DIR)/flow/ntt_entry/port_slack.tcl
# The ECO repairs setup to 10 ps over the limit. On the long buses sign-off
# had read up to 22 ps more than the router's own extraction on the same
# layout (a margin of 25 then); the flow now times on sign-off's extractor,
# and the margin covers the estimates of the nets that the ECO reroutes.
export ECO_SETUP_MARGIN = 10
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_rc.tcl
# The partitions' layouts go into the top's GDS.
export ADDITIONAL_GDS = $(foreach p,$(PARTITIONS),$(REPO_DIR)/build/$(p)/results/asap7/$(p)/base/6_final.gds)
