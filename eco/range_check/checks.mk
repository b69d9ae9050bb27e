# PROJECT CHECKS OF THE RANGE_CHECK ECO
# The checks that make signoff runs on the released levels, on the ECO's
# layouts: the patched entry, the released stage pair, and the top, whose own
# layout is the released one. Reports go to build/eco/range_check/checks.
#   make eco-range_check-flat-timing
#   make eco-range_check-scan-shift-ntt_entry ECO_ENTRY_RESULTS=build/ntt_entry/results/asap7/ntt_entry/base

ECO_RANGE_CHECK_DIR    ?= build/eco/range_check
ECO_RANGE_CHECK_OUT    ?= $(ECO_RANGE_CHECK_DIR)/checks
ECO_SOURCES            ?= $(ECO_RANGE_CHECK_DIR)/src
ECO_ENTRY_RESULTS      ?= $(ECO_RANGE_CHECK_DIR)/ntt_entry/results/asap7/ntt_entry/range_check
ECO_ENTRY_SYNTH        ?= $(ECO_RANGE_CHECK_DIR)/ntt_entry/synth/synth.v
ECO_ENTRY_VIEWS        ?= $(ECO_RANGE_CHECK_DIR)/ntt_entry/views
ECO_TOP_RESULTS        ?= $(ECO_RANGE_CHECK_DIR)/falaise_ntt/results/asap7/falaise_ntt/range_check
ECO_TOP_SYNTH          ?= $(ECO_RANGE_CHECK_DIR)/falaise_ntt/synth/synth.v
ECO_STAGE_PAIR_RESULTS ?= build/ntt_stage_pair/results/asap7/ntt_stage_pair/base
ECO_STAGE_PAIR_SYNTH   ?= build/ntt_stage_pair/synth/synth.v

ECO_RANGE_CHECK_LEVELS := ntt_stage_pair ntt_entry falaise_ntt

eco_results_ntt_stage_pair = $(ECO_STAGE_PAIR_RESULTS)
eco_results_ntt_entry      = $(ECO_ENTRY_RESULTS)
eco_results_falaise_ntt    = $(ECO_TOP_RESULTS)

# The top reads the entry's views of the ECO in place of the released ones.
eco_views = $(subst $(CURDIR)/build/ntt_entry/views/,$(abspath $(ECO_ENTRY_VIEWS))/,$(1))
eco_lefs  = $(call eco_views,$(call level_lefs,$(1)))
eco_libs  = $(call eco_views,$(call flow_setting,$(1),SLOW_LIB_FILES))

# A missing view would only show as a tool error deep in a log.
eco_require = for file in $(1); do \
  [ -f "$$file" ] || { echo "$(2): FAIL: missing $$file" >&2; exit 1; }; done

ECO_RANGE_CHECK_OWN_CHECKS := $(addprefix eco-range_check-scan-shift-,$(ECO_RANGE_CHECK_LEVELS)) \
  eco-range_check-fourstate eco-range_check-flat-timing eco-range_check-latency \
  $(addprefix eco-range_check-floorplan-,$(ECO_RANGE_CHECK_LEVELS)) \
  $(addprefix eco-range_check-slvt-,$(ECO_RANGE_CHECK_LEVELS))

$(ECO_RANGE_CHECK_OWN_CHECKS): TOOL_THREADS = 3

# SCAN SHIFT
$(addprefix eco-range_check-scan-shift-,$(ECO_RANGE_CHECK_LEVELS)): eco-range_check-scan-shift-%:
	@lefs="$(call eco_lefs,$*)"; libs="$(call eco_libs,$*)"; \
	  $(call eco_require,$$lefs $$libs,scan_shift); \
	  LEFS=$$lefs LIBS=$$libs PNR_CMD="$(PNR_CMD)" SCAN_SIM_CMD="$(SCAN_SIM_CMD)" \
	  SCAN_DATABASE=$(eco_results_$*)/6_final.odb bash tests/scan/run.sh $* $(ECO_RANGE_CHECK_OUT)/scan/$*

# FOUR-STATE RESET CHECK
# The simulator reads the patched RTL. The file list, the models and the
# testbench come from the checkout, so a patch to any of them fails the check
# instead of going untested.
eco-range_check-fourstate:
	@[ -d $(ECO_SOURCES)/rtl ] || { echo "fourstate: FAIL: missing $(ECO_SOURCES)/rtl" >&2; exit 1; }
	@for path in designs/falaise_ntt.json tests/fourstate tests/models; do \
	  diff -rq $$path $(ECO_SOURCES)/$$path > /dev/null \
	    || { echo "fourstate: FAIL: $(ECO_SOURCES)/$$path differs from $$path, which the check reads" >&2; exit 1; }; \
	done
	SIM_CMD="$(SIM_CMD)" RTL_DIR=$(abspath $(ECO_SOURCES)/rtl) FOURSTATE_WORK=$(abspath $(ECO_RANGE_CHECK_OUT))/fourstate \
	  sh tests/fourstate/run.sh

# FLAT TIMING
eco-range_check-flat-timing:
	@lefs="$(call eco_lefs,falaise_ntt)"; libs="$(call eco_libs,falaise_ntt)"; \
	  $(call eco_require,$$lefs $$libs,flat_timing); \
	  $(flat_env) FLAT_LEFS_falaise_ntt=$$lefs FLAT_EXPORT_LIBS_falaise_ntt=$$libs \
	  $(foreach level,$(ECO_RANGE_CHECK_LEVELS),FLAT_RESULTS_$(level)=$(abspath $(eco_results_$(level)))) \
	  FLAT_OUT_DIR=$(abspath $(ECO_RANGE_CHECK_OUT))/flat bash scripts/flat_timing.sh 6_final

# BUS LATENCY
eco-range_check-latency:
	@mkdir -p $(ECO_RANGE_CHECK_OUT)
	set -o pipefail; $(PYTHON) scripts/check_latency.py --lib $(latency_libs) \
	  --netlist $(ECO_TOP_SYNTH) $(ECO_STAGE_PAIR_SYNTH) $(ECO_ENTRY_SYNTH) | tee $(ECO_RANGE_CHECK_OUT)/latency.txt

# FLOORPLAN AND SCAN TARGETS
# The floorplan targets read the released placed databases, and the chains
# are traced on the final layout of the ECO.
.SECONDEXPANSION:
$(ECO_RANGE_CHECK_OUT)/placed/%.def: build/$$*/results/asap7/$$*/base/3_place.odb
	mkdir -p $(@D)
	LEFS="$(call level_lefs,$*)" STAGE_DB=$< DEF_OUT=$@ \
	  $(PNR_CMD) flow/falaise_ntt/write_def.tcl > $(@D)/$*.log 2>&1

$(addprefix eco-range_check-floorplan-,$(ECO_RANGE_CHECK_LEVELS)): eco-range_check-floorplan-%: $(ECO_RANGE_CHECK_OUT)/placed/%.def
	@mkdir -p $(ECO_RANGE_CHECK_OUT)/floorplan
	set -o pipefail; $(PYTHON) scripts/check_floorplan.py --level $* --def $< --config flow/$*/config.mk \
	  --lef $(call level_lefs,$*) --scan-def $(eco_results_$*)/6_final.def | tee $(ECO_RANGE_CHECK_OUT)/floorplan/$*.txt

# SLVT SHARE
$(addprefix eco-range_check-slvt-,$(ECO_RANGE_CHECK_LEVELS)): eco-range_check-slvt-%:
	@mkdir -p $(ECO_RANGE_CHECK_OUT)/slvt
	set -o pipefail; $(PYTHON) scripts/slvt_share.py $(eco_results_$*)/6_final.v | tee $(ECO_RANGE_CHECK_OUT)/slvt/$*.txt

.PHONY: $(ECO_RANGE_CHECK_OWN_CHECKS)
