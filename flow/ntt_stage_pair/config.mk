# DESIGN
LEVEL_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
REPO_DIR  := $(abspath $(LEVEL_DIR)/../..)
COMMON_DIR := $(REPO_DIR)/flow/common

export PLATFORM        = asap7
export DESIGN_NAME     = ntt_stage_pair
export DESIGN_NICKNAME = ntt_stage_pair
export LEVEL_SDC      ?= $(REPO_DIR)/constraints/ntt_stage_pair.sdc
export SDC_FILE        = $(LEVEL_SDC)
# The flow times the functional mode. With scan enable left free, repair
# chased the scan enable's paths to every flop (a budget of half the period
# at 714 ps) and the stage pair placed at -46.5 ps instead of +17.9 ps.
export TIMING_MODE     = func
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/synth.v

# LIBRARIES
# RVT is the primary Vt; LVT and SLVT are allowed. The RAMs have a typical
# view only, which stands in both corners.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
RAM_NAMES              = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Leaky cells are priced up so that SLVT stays well under its cap of a
# quarter of the cells, with room for repair (6% SLVT at 0.3, 39% stock).
# Paths between registers get 5% more delay than the constraints give,
# because the scan flops that replace the plain ones after the floorplan
# are slower to QN and need more setup time.
export SYNTH_FIGURES   = leak_price 0.3 derate 0.05
export SYNTH_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1*

# FLOORPLAN
# The slice is as tall as the scratchpad field. flow/common/floorplan.tcl
# derives its width and sets DIE_AREA and CORE_AREA.
export SLICE_HEIGHT      = 333.2
export SLICE_MARGIN      = 1.08
export SLICE_UTILIZATION = 0.62
export PRE_FLOORPLAN_TCL  = $(COMMON_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT   = scan_en
export MACRO_PLACE_HALO   = 3 1.08
# The band north of the macro column holds the northern twiddle pins
# (129 at 0.144 um, 18.6 um), the chain pins (152, 21.9 um) and the chain's
# output registers beside them.
export MACRO_NORTH_BAND   = 48
export MACRO_PLACEMENT_TCL  = $(LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
export TAPCELL_TCL       = $(COMMON_DIR)/taps.tcl
export PDN_TCL           = $(COMMON_DIR)/pdn.tcl
# M5 straps 0.12 um wide and 1.35 um apart, M6 straps 2.7 um apart. With
# M5 straps of 0.216 um at 2.7 um and M6 at 5.4 um, the routed stage pair
# dropped 1.0% (VDD) and 1.2% (VSS) at the typical corner, against its
# share of 0.5%, on the rails between the straps.
export PDN_M5_WIDTH      = 0.12
export PDN_M5_PITCH      = 1.35
export PDN_M6_PITCH      = 2.7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY         = 0.68
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place_done.tcl
# Port registers move to their pins with the port buffer and, at an
# output, the inverter after the register's QN. Without these only 128
# registers moved, and twiddle registers stood up to 80 um from their pins.
export PORT_REGISTER_REACH   = 2
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl
export SCAN_CHAINS       = 8
export SCAN_MAX_LENGTH   = 2500
export SCAN_IN_PORT      = scan_in
export SCAN_OUT_PORT     = scan_out
# Setup repair took out the port buffers of three twiddle inputs, which
# every port must keep.
export SKIP_BUFFER_REMOVAL = 1

# CLOCK TREE
# The port budgets are read again once the tree is built, before repair,
# and hold is repaired in the shift mode too.
export PRE_CTS_TCL       = $(COMMON_DIR)/pre_cts.tcl
# No new SLVT after placement. On the constraints of c08cd39 the repair
# after the tree swapped 9,210 cells to a lower Vt for its total slack, and
# the slice left the tree with 44.7% SLVT against the cap of 25%.
export LATE_DONT_USE     = *_ASAP7_75t_SL
# BUFx16f at 40 sinks a cluster took 25 ps off the stage pair's insertion
# delay (347 to 369 ps against 373 to 399 with BUFx12 at the default) and
# halved the scan paths that missed hold after the tree.
# LVT clock buffers: the port budgets count from the mean arrival with no
# common clock path, so the 5% derates act on the whole insertion delay.
export CTS_BUF_LIST      = BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE  = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(COMMON_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# The delay lines' RAMs take their read address from registers beside
# them, the twiddle pages theirs from the port registers at the edge.
export RAM_CLOCK_LEAD    = fakeregfile_64x64 2
export SCAN_ENABLE_TREE_TCL    = $(COMMON_DIR)/scan_enable_tree.tcl
export SCAN_ENABLE_SLEW_MARGIN = 20

# ROUTING
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/post_grt.tcl
export PORT_CLOCKS_TCL      = $(COMMON_DIR)/port_clocks.tcl
export PORT_CLOCK_TOLERANCE = 5
export PORT_CLOCK_BUFFER    = BUFx16f_ASAP7_75t_L
export PARTITION_LAYOUT_HOOKS = $(REPO_DIR)/tools/partition_layout.tcl
# The ECO aims a little beyond zero. Sign-off had read the twiddle inputs of
# sp-eco-6 and sp-eco-7 about 7 ps worse than the router's own extraction
# (a margin of 12 then); the flow now times on sign-off's extractor.
export ECO_SETUP_MARGIN = 5
export ECO_PORT_BUFFER  = BUFx4_ASAP7_75t_R

# VIEWS
# The typical view is written for the top's power and IR estimates only.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# POWER
# Static IR analysis takes each RAM at 1.5 mW, as the IR limits do.
export IR_MACRO_WATTS = 1.5e-3
