# HAND-OFF VIEWS
#   make handoff                  every level built to its final stage, then its views
#                                 (after each level's sign-off run: see below)
#   make handoff-ntt_entry        one level's views from the final database it has now
#   make handoff-areas            the area record of every level from the databases it has now
# Each level's views go to build/handoff/LEVEL (scripts/handoff.sh), with
# its area record and a manifest that names the source of every file.

HANDOFF_LEVELS     := ntt_stage_pair ntt_entry falaise_ntt
HANDOFF_PARTITIONS := ntt_stage_pair ntt_entry
HANDOFF_MAKE        = $(MAKE) --no-print-directory

# The top's flow writes no views of its own and loads no typical corner, so
# its typical view reads the partitions' typical views.
handoff_typical = $(or $(call flow_setting,$(1),TYPICAL_LIB_FILES),\
                    $(call flow_setting,$(1),TC_NLDM_LIB_FILES) $(call flow_setting,$(1),ADDITIONAL_LIBS) \
                    $(foreach partition,$(HANDOFF_PARTITIONS),$(CURDIR)/build/$(partition)/views/$(partition)_typical.lib))

# The parasitics come from each level's sign-off run in SIGNOFF_RUNS.
SIGNOFF_RUNS ?= build/signoff/make

handoff_env = SIGNOFF_RUNS=$(SIGNOFF_RUNS) LEFS="$(call level_lefs,$(1))" SLOW_LIBS="$(call flow_setting,$(1),SLOW_LIB_FILES)" \
              FAST_LIBS="$(call flow_setting,$(1),FAST_LIB_FILES)" TYPICAL_LIBS="$(strip $(call handoff_typical,$(1)))" \
              RCX_RULES="$(call flow_setting,$(1),RCX_RULES)" PNR_CMD="$(PNR_CMD)" STA_CMD="$(STA_CMD)" \
              OWN_VIEWS=$(if $(filter $(1),$(HANDOFF_PARTITIONS)),0,1) \
              MACRO_FIELD=$(if $(filter $(1),$(HANDOFF_PARTITIONS)),0,1) \
              MACRO_HALO_X=$(firstword $(call flow_setting,$(1),MACRO_PLACE_HALO) 0)

handoff-build:
	$(HANDOFF_MAKE) $(addprefix final-,$(HANDOFF_PARTITIONS))
	$(HANDOFF_MAKE) ABSTRACT_STAGE=final $(addprefix abstract-,$(HANDOFF_PARTITIONS))
	$(HANDOFF_MAKE) final-falaise_ntt

# The budgets, the bus plan, the interface and the integration notes go
# beside the views.
HANDOFF_DOCS := doc/budgets.rst doc/bus_plan.rst doc/interface.rst doc/integration.rst

handoff: handoff-build
	$(HANDOFF_MAKE) $(addprefix handoff-,$(HANDOFF_LEVELS)) handoff-areas
	mkdir -p build/handoff/doc
	cp $(HANDOFF_DOCS) build/handoff/doc/

$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	@$(call handoff_env,$*) bash scripts/handoff.sh $*

# AREA TABLE
# Every level's area record, from its databases as they stand.
$(addprefix handoff-area-,$(HANDOFF_LEVELS)): handoff-area-%:
	@$(call handoff_env,$*) bash scripts/handoff.sh $* area > /dev/null

handoff-areas: $(addprefix handoff-area-,$(HANDOFF_LEVELS))
	@cat $(foreach level,$(HANDOFF_LEVELS),build/handoff/areas/$(level).txt) | tee build/handoff/areas.txt

.PHONY: handoff handoff-build handoff-areas $(addprefix handoff-,$(HANDOFF_LEVELS)) $(addprefix handoff-area-,$(HANDOFF_LEVELS))

# HAND-OFF CHECK
# The top timed from the hand-off set alone, each corner and mode in a
# session of its own, with the kit's cells and the bank RAM's view.
HANDOFF_DIR ?= build/handoff
HANDOFF_KIT_LEFS = $(call flow_setting,falaise_ntt,TECH_LEF) $(call flow_setting,falaise_ntt,SC_LEF) \
                   $(filter-out $(CURDIR)/build/%,$(call flow_setting,falaise_ntt,ADDITIONAL_LEFS))
# The kit's views are read as sign-off reads them, with the clock gates'
# arcs unconditioned (scripts/clock_gate_libs.py).
handoff_check = libs=$$($(PYTHON) scripts/clock_gate_libs.py build/handoff/timing_libs \
                  $(call flow_setting,falaise_ntt,$(3)_NLDM_LIB_FILES) $(call flow_setting,falaise_ntt,ADDITIONAL_LIBS)) && \
                HANDOFF=$(HANDOFF_DIR) CORNER_NAME=$(1) TIMING_MODE=$(2) KIT_LEFS="$(HANDOFF_KIT_LEFS)" \
                KIT_LIBS="$$(echo $$libs)" $(PNR_VIEW_EXE) -no_init -exit scripts/handoff_check.tcl

handoff-check:
	$(call handoff_check,slow,func,WC)
	$(call handoff_check,slow,shift,WC)
	$(call handoff_check,fast,func,BC)
	$(call handoff_check,fast,shift,BC)

.PHONY: handoff-check
