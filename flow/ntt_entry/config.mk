# DESIGN
LEVEL_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
REPO_DIR  := $(abspath $(LEVEL_DIR)/../..)
COMMON_DIR := $(REPO_DIR)/flow/common

export PLATFORM        = asap7
export DESIGN_NAME     = ntt_entry
export DESIGN_NICKNAME = ntt_entry
export LEVEL_SDC      ?= $(REPO_DIR)/constraints/ntt_entry.sdc
export SDC_FILE        = $(LEVEL_SDC)
# The flow times the functional mode. With scan enable left free, repair
# chased the scan enable's paths to every flop (a budget of half the period
# at 714 ps) and the stage pair placed at -46.5 ps instead of +17.9 ps.
export TIMING_MODE     = func
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/synth.v

# LIBRARIES
# RVT is the primary Vt; LVT and SLVT are allowed. The entry holds no RAM.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)

# SYNTHESIS
# As in the stage pair: leaky cells priced up for the SLVT cap, and 5% more
# delay between registers for the scan flops that replace the plain ones.
export SYNTH_FIGURES   = leak_price 0.3 derate 0.05
export SYNTH_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1*

# FLOORPLAN
# The slice is as tall as the scratchpad field. flow/common/floorplan.tcl
# derives its width and sets DIE_AREA and CORE_AREA.
export SLICE_HEIGHT      = 333.2
export SLICE_MARGIN      = 1.08
# The read switch is built by field row (runs/entry_route.rst), which took
# the nets across the slice's centre line from 1,547 to 925 and lets the
# slice route at the target.
export SLICE_UTILIZATION = 0.60
export PRE_FLOORPLAN_TCL  = $(COMMON_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT   = scan_en
export MACRO_PLACE_HALO   = 3 1.08
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
export TAPCELL_TCL       = $(COMMON_DIR)/taps.tcl
export PDN_TCL           = $(COMMON_DIR)/pdn.tcl
export PDN_M5_WIDTH      = 0.12
# M5 straps every 2.7 um: at 5.4 um the static drop on VDD was 0.526%
# against the entry's 0.5%. It was highest on single rows, spread along
# them over several straps, so it lay in the rails and their climb to M5
# rather than in the M6 pins, which stay 5.4 um apart.
export PDN_M5_PITCH      = 2.7
export PDN_M6_PITCH      = 5.4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY         = 0.68
# Moves the port registers that stand behind port buffers, then runs the
# common step.
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl
export SCAN_CHAINS       = 6
export SCAN_MAX_LENGTH   = 2500
export SCAN_IN_PORT      = scan_in
export SCAN_OUT_PORT     = scan_out
# Each chain starts at its flop nearest the scan input pin on the south
# edge. The functional mode times scan_in against half the period, and
# chains that started in the middle of their band needed up to 300 um.
export SCAN_START_AT_PIN = 1

# CLOCK TREE
# The port budgets are read again once the tree is built, before repair,
# and hold is repaired in the shift mode too.
export PRE_CTS_TCL       = $(COMMON_DIR)/pre_cts.tcl
# BUFx16f at 40 sinks a cluster took 25 ps off the stage pair's insertion
# delay (347 to 369 ps against 373 to 399 with BUFx12 at the default) and
# halved the scan paths that missed hold after the tree. They are LVT,
# because the port budgets count from the mean arrival with no common
# clock path, so the derates act on the whole insertion delay.
export CTS_BUF_LIST      = BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE  = 40
export SKIP_CTS_REPAIR_TIMING = 1
# Hangs the twiddle launch registers' clock gate higher up the tree, then
# runs the common step.
export POST_CTS_TCL      = $(LEVEL_DIR)/post_cts.tcl
# Hold at the bank read and return inputs is set by the tree's spread
# under the derates, and each buffer that the fast corner needs costs two
# to three times its delay at the slow corner, so repair pads only to a
# small margin.
export HOLD_SLACK_MARGIN = 4
export SCAN_ENABLE_TREE_TCL    = $(COMMON_DIR)/scan_enable_tree.tcl
export SCAN_ENABLE_SLEW_MARGIN = 20

# ROUTING
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/post_grt.tcl
# The router's own settings, and hold buffers taken off or added to port
# paths by the slack of each corner read alone, ahead of the routed-layout
# ECO's repairs
export PARTITION_LAYOUT_HOOKS = $(LEVEL_DIR)/eco_hooks.tcl
export PORT_SLACK_TCL    = $(LEVEL_DIR)/port_slack.tcl
# The ECO aims a little beyond zero and gives every port that lost its
# buffer a new one.
export ECO_SETUP_MARGIN  = 5
export ECO_PORT_BUFFER   = BUFx4_ASAP7_75t_R

# VIEWS
# The typical view is written for the top's power and IR estimates only.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# POWER
export IR_MACRO_WATTS = 0
