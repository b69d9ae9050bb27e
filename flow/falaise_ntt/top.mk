# LAYOUT OF THE TOP LEVEL
# The stages come from flow/flow.mk (synth-falaise_ntt, floorplan-falaise_ntt,
# place-falaise_ntt and on). These targets add the top's own reports:
#   make top-grt            global route of the placed top, bus track report
#   make top-timing         slack per bus segment of a saved stage (TOP_STAGE)
#   make top-ir             static IR estimate of a saved stage at full load
#   make top-image          picture of the placed top
#   make top-image-routed   picture of the routed top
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

# PARTITION VIEWS
# Partitions without views of their own (TOP_ESTIMATED in config.mk) take
# an abstract of their placed size with the pins of the bus plan, from the
# ports of their own synthesized netlist, and timing views written from
# their placed databases. The top's netlist database holds
# the views, so a new view clears the key of every stage: the netlist, by
# which the stages after synthesis are keyed, does not change with a view.
TOP_ESTIMATE_WIDTH := ntt_stage_pair=41.742 ntt_entry=30.294
TOP_ESTIMATE_LEFS  := $(TOP_BUILD)/estimate/ntt_stage_pair.lef $(TOP_BUILD)/estimate/ntt_entry.lef
TOP_VIEW_FILES     := $(TOP_ESTIMATE_LEFS) $(TOP_ESTIMATE_LIBS) $(wildcard build/ntt_stage_pair/views/*.lef build/ntt_stage_pair/views/*.lib \
                        build/ntt_entry/views/*.lef build/ntt_entry/views/*.lib)

$(TOP_BUILD)/estimate/%.lef: build/%/synth/synth.v $(TOP_DIR)/estimate_view.py
	mkdir -p $(@D)
	$(PYTHON) $(TOP_DIR)/estimate_view.py --netlist $< --module $* \
	  --width $(patsubst $*=%,%,$(filter $*=%,$(TOP_ESTIMATE_WIDTH))) --height 333.2 --out $@

build/ntt_stage_pair/synth/synth.v build/ntt_entry/synth/synth.v:
	$(MAKE) synth-$(word 2,$(subst /, ,$@))

# Their timing views, and those of the partitions in TOP_TREE_VIEWS, are
# written from the partitions' databases of TOP_ESTIMATE_STAGE (cts, for
# views that hold the insertion delay that the top's tree balances, or
# place), a corner a session, as the partitions' own flow writes its views.
TOP_ESTIMATE_STAGE ?= cts
estimate_database = $(if $(filter cts,$(TOP_ESTIMATE_STAGE)),4_cts,3_place).odb
TOP_ESTIMATE_LIBS := $(foreach p,ntt_stage_pair ntt_entry,$(foreach c,slow fast,$(TOP_BUILD)/estimate/$(p)_$(c).lib))

estimate_view = LEVEL=$(1) STAGE=$(TOP_ESTIMATE_STAGE) STAGE_DB=$(2) LEFS="$(call level_lefs,$(1))" CORNER_NAME=$(3) TIMING_MODE=flow \
  LIBS="$(call flow_setting,$(1),$(4)_LIB_FILES)" LEVEL_SDC=$(TOP_BUILD)/estimate/$(1)_views/$(1)_views.sdc \
  OUT_DIR=$(TOP_BUILD)/estimate/$(1)_views $(PNR_CMD) flow/common/abstract.tcl \
  > $(TOP_BUILD)/estimate/$(1)_views/abstract_$(3).log 2>&1 \
  && cp $(TOP_BUILD)/estimate/$(1)_views/$(1)_$(3).lib $(TOP_BUILD)/estimate/$(1)_$(3).lib

.SECONDEXPANSION:
$(TOP_BUILD)/estimate/%_slow.lib $(TOP_BUILD)/estimate/%_fast.lib: build/$$*/results/asap7/$$*/base/$$(estimate_database)
	mkdir -p $(TOP_BUILD)/estimate/$*_views
	grep -v '^[[:space:]]*set_driving_cell' constraints/$*.sdc > $(TOP_BUILD)/estimate/$*_views/$*_views.sdc
	$(call estimate_view,$*,$<,slow,SLOW)
	$(call estimate_view,$*,$<,fast,FAST)

$(TOP_BUILD)/keys/views.stamp: $(TOP_VIEW_FILES)
	mkdir -p $(@D)
	rm -f $(@D)/synth.inputs $(@D)/*.key
	touch $@

synth-falaise_ntt: $(TOP_BUILD)/keys/views.stamp

# The partitions stay instances in the top's netlist.
synth-falaise_ntt: export SYNTH_BLACKBOXES = ntt_stage_pair ntt_entry

# ENGINE REFERENCE
# The clock latency of every register of each partition at both corners,
# from its routed layout, by which the top's flow finds the engine's
# reference register (engine_reference.tcl). New files clear the keys of
# the stages from the clock tree on, which read them.
TOP_LATENCY_FILES := $(foreach p,ntt_stage_pair ntt_entry,$(foreach c,slow fast,$(TOP_BUILD)/engine/$(p)_$(c).txt))

register_latency = LEFS="$(call level_lefs,$(1))" LIBS="$(call flow_setting,$(1),$(3)_LIB_FILES)" STAGE_DB=$(2) \
  LEVEL_SDC=$(TOP_BUILD)/engine/$(1).sdc TIMING_MODE=func RCX_RULES="$(call flow_setting,$(1),RCX_RULES)" \
  EXTRACT_DIR=$(TOP_BUILD)/engine/$(1)_extract LATENCY_FILE=$(TOP_BUILD)/engine/$(1)_$(4).txt \
  $(PNR_CMD) $(TOP_DIR)/register_latency.tcl > $(TOP_BUILD)/engine/$(1)_$(4).log 2>&1

.SECONDEXPANSION:
$(TOP_BUILD)/engine/%_slow.txt $(TOP_BUILD)/engine/%_fast.txt: build/$$*/results/asap7/$$*/base/6_final.odb \
    $(TOP_DIR)/register_latency.tcl constraints/$$*.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' constraints/$*.sdc > $(@D)/$*.sdc
	$(call register_latency,$*,$<,SLOW,slow)
	$(call register_latency,$*,$<,FAST,fast)

$(TOP_BUILD)/keys/engine.stamp: $(TOP_LATENCY_FILES)
	mkdir -p $(@D)
	rm -f $(addprefix $(@D)/,cts.key grt.key route.key eco.key final.key)
	touch $@

cts-falaise_ntt: $(TOP_BUILD)/keys/engine.stamp

# STAGE KEYS
# The floorplan stage's key covers pins.tcl of a level only, and the later
# stages' keys none of the top's scripts, so a change to any script of the
# top clears the keys of every stage from the floorplan on. A stage whose
# key file is gone reruns even where the key would come out the same.
$(TOP_BUILD)/keys/floorplan.scripts: $(wildcard $(TOP_DIR)/*.tcl) $(TOP_DIR)/config.mk tools/top_layout.tcl
	mkdir -p $(@D)
	rm -f $(addprefix $(@D)/,floorplan.key place.key cts.key grt.key route.key final.key)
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

# SLACK PER BUS SEGMENT
# Setup at the slow corner of a saved stage (TOP_STAGE: place, cts, grt or
# route), with the partitions' Liberty views. TOP_EXTRA_LIBS adds a view
# that the flow does not read, such as one written from a partition's
# placed database before its own flow writes views.
TOP_STAGE ?= place
TOP_EXTRA_LIBS ?=
top_database = $(TOP_RESULTS)/$(patsubst place,3_place,$(patsubst cts,4_cts,$(patsubst grt,5_1_grt,$(patsubst route,5_route,$(1))))).odb

top-timing:
	mkdir -p $(TOP_BUILD)/timing/$(TOP_STAGE)
	LEFS="$(call level_lefs,falaise_ntt)" LIBS="$(call flow_setting,falaise_ntt,SLOW_LIB_FILES) $(TOP_EXTRA_LIBS)" \
	  STAGE=$(TOP_STAGE) STAGE_DB=$(call top_database,$(TOP_STAGE)) LEVEL_SDC=constraints/falaise_ntt.sdc \
	  TIMING_MODE=func OUT_DIR=$(TOP_BUILD)/timing/$(TOP_STAGE) \
	  $(PNR_CMD) $(TOP_DIR)/bus_timing.tcl 2>&1 | tee $(TOP_BUILD)/timing/$(TOP_STAGE)/bus_timing.log

# STATIC IR ESTIMATE
# Every partition at its full power and every bank active, from the bumps,
# on a saved stage. The partitions' figures are planned cell counts at
# 2.9 uW a cell with their two-port RAMs at 1.5 mW (see the floorplan
# document); the top's own cells take the timer's power at the default
# activity.
TOP_IR_LOAD ?= ntt_stage_pair 0.198 ntt_entry 0.087 fakeram7_2048x39 0.003

top-ir:
	mkdir -p $(TOP_BUILD)/ir/$(TOP_STAGE)
	LEFS="$(call level_lefs,falaise_ntt)" LIBS="$(call flow_setting,falaise_ntt,SLOW_LIB_FILES)" \
	  STAGE_DB=$(call top_database,$(TOP_STAGE)) OUT_DIR=$(TOP_BUILD)/ir/$(TOP_STAGE) TOP_IR_LOAD="$(TOP_IR_LOAD)" \
	  TOP_BUMP_X=$(call flow_setting,falaise_ntt,TOP_BUMP_X) TOP_BUMP_Y=$(call flow_setting,falaise_ntt,TOP_BUMP_Y) \
	  $(PNR_CMD) $(TOP_DIR)/ir_estimate.tcl 2>&1 | tee $(TOP_BUILD)/ir/$(TOP_STAGE)/ir.log

# PICTURES
top-image: $(TOP_BUILD)/placed/falaise_ntt.def
	LEFS="$(call level_lefs,falaise_ntt)" DEF=$< IMAGE=doc/images/falaise_ntt_placed.png QT_QPA_PLATFORM=offscreen \
	  $(PNR_VIEW_EXE) -no_init -exit flow/common/image_routed.tcl

top-image-routed: $(TOP_RESULTS)/6_final.def
	LEFS="$(call level_lefs,falaise_ntt)" DEF=$< IMAGE=doc/images/falaise_ntt_routed.png QT_QPA_PLATFORM=offscreen \
	  $(PNR_VIEW_EXE) -no_init -exit flow/common/image_routed.tcl

.PHONY: top-grt top-timing top-ir top-image top-image-routed test-check-floorplan
