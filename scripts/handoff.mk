# HAND-OFF VIEWS
#   make handoff                  the ECO'd chip: the stage pair of release 1.0, the entry
#                                 and top of the range-check ECO (the shipping chip, release 1.2), each level
#                                 built first (after each level's sign-off run: see below)
#   make handoff-1.0              release 1.0 alone, into build/handoff-1.0
#   make handoff-ntt_entry        one level's views from the final database it has now
#   make handoff-1.0-ntt_entry    the same for release 1.0
#   make handoff-areas            the area record of every level from the databases it has now
#                                 (handoff-1.0-areas for release 1.0)
# Each level's views go to HANDOFF_OUT/LEVEL (scripts/handoff.sh), with
# its area record and a manifest that names the chip and the source of every
# file.

HANDOFF_LEVELS     := ntt_stage_pair ntt_entry falaise_ntt
HANDOFF_PARTITIONS := ntt_stage_pair ntt_entry
HANDOFF_MAKE        = $(MAKE) --no-print-directory
HANDOFF_OUT        ?= build/handoff
HANDOFF_1.0_OUT    ?= build/handoff-1.0

# The top's flow writes no views of its own and loads no typical corner, so
# its typical view reads the partitions' typical views.
handoff_typical = $(or $(call flow_setting,$(1),TYPICAL_LIB_FILES),\
                    $(call flow_setting,$(1),TC_NLDM_LIB_FILES) $(call flow_setting,$(1),ADDITIONAL_LIBS) \
                    $(foreach partition,$(HANDOFF_PARTITIONS),$(CURDIR)/build/$(partition)/views/$(partition)_typical.lib))

# The parasitics come from each level's sign-off run in SIGNOFF_RUNS.
SIGNOFF_RUNS ?= build/signoff/make

# CHIPS
# Release 1.0 takes every level from build/LEVEL. The range-check ECO's chip
# takes the entry's final layout and views and the top's final layout from
# the ECO's folders (eco/range_check/checks.mk), with the released databases
# of the earlier stages, and the ECO's sign-off runs. Its top's own views and
# constraints read the ECO'd entry's views in place of the released ones
# (eco_views), and scripts/handoff.sh holds every project view that they read
# to the top's sign-off run.
HANDOFF_CHIP     := release 1.2 (the range-check ECO on release 1.0)
HANDOFF_1.0_CHIP := release 1.0

handoff_views_1.0 = $(1)
handoff_views     = $(call eco_views,$(1))

handoff_signoff_ntt_stage_pair := ntt_stage_pair
handoff_signoff_ntt_entry      := ntt_entry_range_check
handoff_signoff_falaise_ntt    := falaise_ntt_range_check

handoff_eco_env = HANDOFF_RESULTS=$(eco_results_$(1)) HANDOFF_STAGES=build/$(1)/results/asap7/$(1)/base \
                  HANDOFF_SIGNOFF=$(handoff_signoff_$(1)) $(if $(filter ntt_entry,$(1)),HANDOFF_VIEWS=$(ECO_ENTRY_VIEWS))

# $(1) level, $(2) chip: empty for the range-check ECO, _1.0 for release 1.0
handoff_env = SIGNOFF_RUNS=$(SIGNOFF_RUNS) HANDOFF_OUT=$(HANDOFF$(2)_OUT) HANDOFF_CHIP="$(HANDOFF$(2)_CHIP)" \
              $(if $(2),,$(call handoff_eco_env,$(1))) \
              LEFS="$(call handoff_views$(2),$(call level_lefs,$(1)))" \
              SLOW_LIBS="$(call handoff_views$(2),$(call flow_setting,$(1),SLOW_LIB_FILES))" \
              FAST_LIBS="$(call handoff_views$(2),$(call flow_setting,$(1),FAST_LIB_FILES))" \
              TYPICAL_LIBS="$(strip $(call handoff_views$(2),$(call handoff_typical,$(1))))" \
              RCX_RULES="$(call flow_setting,$(1),RCX_RULES)" PNR_CMD="$(PNR_CMD)" STA_CMD="$(STA_CMD)" \
              OWN_VIEWS=$(if $(filter $(1),$(HANDOFF_PARTITIONS)),0,1) \
              MACRO_FIELD=$(if $(filter $(1),$(HANDOFF_PARTITIONS)),0,1) \
              MACRO_HALO_X=$(firstword $(call flow_setting,$(1),MACRO_PLACE_HALO) 0)

handoff-build-1.0:
	$(HANDOFF_MAKE) $(addprefix final-,$(HANDOFF_PARTITIONS))
	$(HANDOFF_MAKE) ABSTRACT_STAGE=final $(addprefix abstract-,$(HANDOFF_PARTITIONS))
	$(HANDOFF_MAKE) final-falaise_ntt

handoff-build: handoff-build-1.0
	$(HANDOFF_MAKE) SIGNOFF_RUNS=$(SIGNOFF_RUNS) eco-range_check

# The budgets, the bus plan, the interface and the integration notes go
# beside the views.
HANDOFF_DOCS := doc/budgets.rst doc/bus_plan.rst doc/interface.rst doc/integration.rst

handoff: handoff-build
	$(HANDOFF_MAKE) $(addprefix handoff-,$(HANDOFF_LEVELS)) handoff-areas handoff-docs

handoff-1.0: handoff-build-1.0
	$(HANDOFF_MAKE) $(addprefix handoff-1.0-,$(HANDOFF_LEVELS)) handoff-1.0-areas handoff-1.0-docs

handoff-docs:
	mkdir -p $(HANDOFF_OUT)/doc
	cp $(HANDOFF_DOCS) $(HANDOFF_OUT)/doc/

handoff-1.0-docs:
	mkdir -p $(HANDOFF_1.0_OUT)/doc
	cp $(HANDOFF_DOCS) $(HANDOFF_1.0_OUT)/doc/

$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	@$(call handoff_env,$*) bash scripts/handoff.sh $*

$(addprefix handoff-1.0-,$(HANDOFF_LEVELS)): handoff-1.0-%:
	@$(call handoff_env,$*,_1.0) bash scripts/handoff.sh $*

# AREA TABLE
# Every level's area record, from its databases as they stand.
$(addprefix handoff-area-,$(HANDOFF_LEVELS)): handoff-area-%:
	@$(call handoff_env,$*) bash scripts/handoff.sh $* area > /dev/null

$(addprefix handoff-1.0-area-,$(HANDOFF_LEVELS)): handoff-1.0-area-%:
	@$(call handoff_env,$*,_1.0) bash scripts/handoff.sh $* area > /dev/null

handoff-areas: $(addprefix handoff-area-,$(HANDOFF_LEVELS))
	@cat $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/areas/$(level).txt) | tee $(HANDOFF_OUT)/areas.txt

handoff-1.0-areas: $(addprefix handoff-1.0-area-,$(HANDOFF_LEVELS))
	@cat $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_1.0_OUT)/areas/$(level).txt) | tee $(HANDOFF_1.0_OUT)/areas.txt

.PHONY: handoff handoff-build handoff-areas handoff-docs handoff-1.0 handoff-build-1.0 handoff-1.0-areas handoff-1.0-docs \
        $(foreach chip,handoff handoff-1.0,$(addprefix $(chip)-,$(HANDOFF_LEVELS)) $(addprefix $(chip)-area-,$(HANDOFF_LEVELS)))

# HAND-OFF CHECK
# The top timed from the hand-off set alone, each corner and mode in a
# session of its own, with the kit's cells and the bank RAM's view. A session
# fails on a negative setup, hold, minimum-period or pulse-width slack, the
# partitions' views included. Every session runs, and then each setup and hold
# figure is compared with the top's sign-off run of the same chip
# (HANDOFF_CHECK_SIGNOFF in SIGNOFF_RUNS).
#   make handoff-check            build/handoff against falaise_ntt_range_check
#   make handoff-1.0-check        build/handoff-1.0 against falaise_ntt
HANDOFF_DIR           ?= $(HANDOFF_OUT)
HANDOFF_CHECK_SIGNOFF ?= falaise_ntt_range_check
# The set of release 1.0 (handoff-3, runs/handoff.rst) read the released
# top's sign-off figures to the 0.1 ps printed at every corner and mode, with
# the same parasitics, views and constraints, so a set may differ from its
# sign-off run by no more.
HANDOFF_TOLERANCE_PS  ?= 0.1
HANDOFF_KIT_LEFS = $(call flow_setting,falaise_ntt,TECH_LEF) $(call flow_setting,falaise_ntt,SC_LEF) \
                   $(filter-out $(CURDIR)/build/%,$(call flow_setting,falaise_ntt,ADDITIONAL_LEFS))
# The kit's views are read as sign-off reads them, with the clock gates'
# arcs unconditioned (scripts/clock_gate_libs.py).
handoff_check = ( libs=$$($(PYTHON) scripts/clock_gate_libs.py $(HANDOFF_DIR)/timing_libs \
                    $(call flow_setting,falaise_ntt,$(3)_NLDM_LIB_FILES) $(call flow_setting,falaise_ntt,ADDITIONAL_LIBS)) && \
                  HANDOFF=$(HANDOFF_DIR) CORNER_NAME=$(1) TIMING_MODE=$(2) KIT_LEFS="$(HANDOFF_KIT_LEFS)" \
                  KIT_LIBS="$$(echo $$libs)" $(PNR_VIEW_EXE) -no_init -exit scripts/handoff_check.tcl ) 2>&1 \
                | tee $(HANDOFF_DIR)/check/$(1)_$(2).log || failed=1;

handoff-check:
	@set -o pipefail; rm -rf $(HANDOFF_DIR)/check; mkdir -p $(HANDOFF_DIR)/check; failed=0; \
	$(call handoff_check,slow,func,WC) \
	$(call handoff_check,slow,shift,WC) \
	$(call handoff_check,fast,func,BC) \
	$(call handoff_check,fast,shift,BC) \
	$(PYTHON) scripts/handoff_compare.py --report $(SIGNOFF_RUNS)/$(HANDOFF_CHECK_SIGNOFF)/report.json \
	  --tolerance $(HANDOFF_TOLERANCE_PS) $(foreach session,slow_func slow_shift fast_func fast_shift,$(HANDOFF_DIR)/check/$(session).log) \
	  | tee $(HANDOFF_DIR)/check/signoff.txt || failed=1; \
	exit $$failed

handoff-1.0-check:
	$(HANDOFF_MAKE) HANDOFF_DIR=$(HANDOFF_1.0_OUT) HANDOFF_CHECK_SIGNOFF=falaise_ntt handoff-check

# The comparison passes on figures that agree, and fails on a doctored
# figure, a figure or session that is missing, a tolerance of 0, another
# level's run and a figures line without its minimum period and pulse width.
test-handoff-compare:
	bash tests/handoff/run.sh

.PHONY: handoff-check handoff-1.0-check test-handoff-compare
