# FLAT TIMING AND SCAN SHIFT
#   make flat-timing STAGE=5_route        every level at one saved stage
#   make flat-timing STAGE=newest         the last stage that each level has saved
#   make flat-timing STAGE=5_route STAGE_falaise_ntt=3_place
#   make flat-timing STAGE=6_final FLAT_ALLOW_STALE=1   also a database left from an earlier build
#   make test-flat-timing                 the small case, good and bad
#   make scan-shift-ntt_entry             every chain of a level's netlist
#   make scan-shift-falaise_ntt SCAN_STAGE=3_place
#   make test-scan-shift                  the small case, good and broken
# Reports go to build/flat/RUN (the stage, and any level's own) and
# build/scan/LEVEL.

ifndef PNR_EXE
include tools/tools.mk
endif
include tools/scan.mk

FLAT_LEVELS := falaise_ntt ntt_stage_pair ntt_entry
STAGE       ?= 6_final

flat_setting = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
                 print-$(2) 2>/dev/null | sed -n 's/^$(2): //p')

# The partitions' own timing views are left out, so that their netlists are read.
flat_libs = $(sort $(filter-out $(CURDIR)/build/%,$(foreach level,$(FLAT_LEVELS),$(call flat_setting,$(level),$(1)_LIB_FILES))))

flat_env = FLAT_SLOW_LIBS="$(call flat_libs,SLOW)" FLAT_FAST_LIBS="$(call flat_libs,FAST)" \
           FLAT_RCX_RULES="$(call flat_setting,ntt_stage_pair,RCX_RULES)" \
           $(foreach level,$(FLAT_LEVELS),FLAT_LEFS_$(level)="$(call flat_setting,$(level),TECH_LEF) \
             $(call flat_setting,$(level),SC_LEF) $(call flat_setting,$(level),ADDITIONAL_LEFS)" \
             FLAT_EXPORT_LIBS_$(level)="$(call flat_setting,$(level),SLOW_LIB_FILES)") \
           PNR_CMD="$(PNR_CMD)"

flat-timing test-flat-timing scan-shift-%: TOOL_THREADS = 3
flat-timing:
	@$(flat_env) bash scripts/flat_timing.sh $(STAGE)

test-flat-timing:
	@$(flat_env) bash tests/flat/run.sh

# SCAN SHIFT
# SCAN_STAGE names the saved stage, or newest for the database written last.
SCAN_STAGE ?= newest
scan_stages = 6_final 5_route 5_1_grt 4_cts 3_place 2_floorplan
scan_database = $(if $(filter newest,$(SCAN_STAGE)),\
                  $(shell ls -t $(wildcard $(foreach stage,$(scan_stages),build/$(1)/results/asap7/$(1)/base/$(stage).odb)) 2>/dev/null | head -1),\
                  build/$(1)/results/asap7/$(1)/base/$(SCAN_STAGE).odb)

scan-shift-%:
	@LEFS="$(call flat_setting,$*,TECH_LEF) $(call flat_setting,$*,SC_LEF) $(call flat_setting,$*,ADDITIONAL_LEFS)" \
	  LIBS="$(call flat_setting,$*,SLOW_LIB_FILES)" PNR_CMD="$(PNR_CMD)" SCAN_SIM_CMD="$(SCAN_SIM_CMD)" \
	  SCAN_DATABASE="$(strip $(call scan_database,$*))" bash tests/scan/run.sh $* build/scan/$*

test-scan-shift:
	@LIBS="$(call flat_setting,ntt_entry,SLOW_LIB_FILES)" SCAN_SIM_CMD="$(SCAN_SIM_CMD)" bash tests/scan/test.sh

.PHONY: flat-timing test-flat-timing test-scan-shift
