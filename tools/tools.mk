# TOOLS
# Every command that names a tool of the flow is defined here. The flow's
# own make include (flow/flow.mk) uses only these variables.

SYNTH_EXE   ?= gatesyn
PNR_EXE     ?= $(shell command -v laypnr)
SIM_EXE     ?= poppy
EQUIV_EXE   ?= eqcheck

TOOL_THREADS ?= 4

# SYNTHESIS
# tools/synth.tcl reads its inputs from SYNTH_* in the environment, which the
# flow sets for each level before it runs SYNTH_CMD in a shell.
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_EFFORT  ?= medium
SYNTH_SDC_READ_DIR ?= /opt/signoff
SYNTH_CMD      = SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
                 SYNTH_SDC_READ_DIR=$(SYNTH_SDC_READ_DIR) \
                 $(SYNTH_EXE) --run-record $$SYNTH_OUT_DIR/run_record.json $(SYNTH_SCRIPT)
SYNTH_VERSION  = $(shell $(SYNTH_EXE) --version 2>/dev/null | head -1)

# PLACE AND ROUTE
# The router takes OpenROAD's command line and Tcl, so the stock flow runs it
# as its OPENROAD_EXE. Pictures are drawn by OpenROAD itself (PNR_VIEW_EXE),
# because the router draws none.
PNR_VIEW_EXE  ?= $(shell command -v openroad)
# The flow times routed layouts on the open extractor's parasitics, which
# sign-off also reads: OpenRCX, run in OpenROAD (flow/common/extraction.tcl).
export EXTRACT_EXE ?= $(shell command -v openroad)
# Sign-off times with OpenROAD's own timer, whose choice of the registers'
# mean clock arrival the router's timer does not always share: the hand-off
# constraints are written with it (STA_CMD).
STA_CMD        = $(PNR_VIEW_EXE) -no_init -exit -threads $(TOOL_THREADS)
PNR_ORFS_ARGS  = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS)
PNR_CMD        = $(PNR_EXE) -no_init -exit -threads $(TOOL_THREADS)
PNR_VERSION    = $(shell $(PNR_EXE) --version 2>/dev/null | head -1)

# SIMULATION
SIM_CMD        = $(SIM_EXE) sim
SIM_VERILATE   = $(SIM_EXE) verilate

# EQUIVALENCE
# The checker refuses paths through symbolic links: run it in the real folder.
EQUIV_REF_CMD  = $(SYNTH_EXE) ref --threads $(TOOL_THREADS)
EQUIV_CMD      = $(EQUIV_EXE) --config

tool-versions:
	@echo "synthesis:   $(SYNTH_VERSION)"
	@echo "layout:      $(PNR_VERSION)"
	@echo "simulation:  $$($(SIM_EXE) --version 2>/dev/null | head -1)"
	@echo "equivalence: $$($(EQUIV_EXE) --version 2>/dev/null | head -1)"

.PHONY: tool-versions
