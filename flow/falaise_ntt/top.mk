# LAYOUT OF THE TOP LEVEL
# The stages come from flow/flow.mk (synth-falaise_ntt, floorplan-falaise_ntt,
# place-falaise_ntt and on). These targets add the top's own reports:
#   make top-grt            global route of the placed top, bus track report
#   make top-image          picture of the placed top
#   make check-floorplan-LEVEL   floorplan targets of any level's placement
#   make test-check-floorplan    the target script against its good and bad cases

TOP_DIR      := flow/falaise_ntt
TOP_BUILD    := build/falaise_ntt
TOP_RESULTS  := $(TOP_BUILD)/results/asap7/falaise_ntt/base
TOP_GRT      := $(TOP_BUILD)/grt

# One setting of a level's flow, as the stock flow sees it
flow_setting = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
                 print-$(2) 2>/dev/null | sed -n 's/^$(2): //p')
level_lefs = $(call flow_setting,$(1),TECH_LEF) $(call flow_setting,$(1),SC_LEF) \
             $(call flow_setting,$(1),ADDITIONAL_LEFS)

# STAGE KEYS
# The floorplan stage's key covers pins.tcl of a level only, so a change to
# any other script of the top clears it here.
$(TOP_BUILD)/keys/floorplan.scripts: $(wildcard $(TOP_DIR)/*.tcl) $(TOP_DIR)/config.mk
	mkdir -p $(@D)
	rm -f $(@D)/floorplan.key
	touch $@

floorplan-falaise_ntt: $(TOP_BUILD)/keys/floorplan.scripts

# PLACED DEF
# Written from a level's placed database for the scripts that read DEF.
.SECONDEXPANSION:
$(TOP_BUILD)/placed/%.def: build/$$*/results/asap7/$$*/base/3_place.odb
	mkdir -p $(@D)
	LEFS="$(call level_lefs,$*)" STAGE_DB=$< DEF_OUT=$@ \
	  $(PNR_CMD) $(TOP_DIR)/write_def.tcl > $(@D)/$*.log 2>&1

check-floorplan-%: $(TOP_BUILD)/placed/%.def
	$(PYTHON) scripts/check_floorplan.py --level $* --def $< --config flow/$*/config.mk \
	  --lef $(call level_lefs,$*)

test-check-floorplan:
	bash tests/floorplan/run.sh

# GLOBAL ROUTE
# Judged against the bus plan's track budget before the clock tree exists.
top-grt: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(TOP_GRT)
	LEFS="$(call level_lefs,falaise_ntt)" STAGE_DB=$(TOP_RESULTS)/3_place.odb OUT_DIR=$(TOP_GRT) \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  $(PNR_CMD) $(TOP_DIR)/global_route.tcl 2>&1 | tee $(TOP_GRT)/global_route.log
	$(PYTHON) $(TOP_DIR)/bus_tracks.py --def $(TOP_GRT)/grt.def --guide $(TOP_GRT)/route.guide \
	  --lef $(call level_lefs,falaise_ntt) | tee $(TOP_GRT)/bus_tracks.txt

# PICTURE
top-image: $(TOP_BUILD)/placed/falaise_ntt.def
	LEFS="$(call level_lefs,falaise_ntt)" DEF=$< IMAGE=doc/images/falaise_ntt_placed.png QT_QPA_PLATFORM=offscreen \
	  $(PNR_VIEW_EXE) -no_init -exit $(TOP_DIR)/image.tcl

.PHONY: top-grt top-image test-check-floorplan
