# SIGN-OFF OF EVERY LEVEL
#   make signoff           every level rebuilt to GDS, signed off, and held to the project's own checks
#   make -n signoff        the steps, without running them
# The partitions are built first, with their views written from their final
# databases, and the top on those views. Every step runs even when an
# earlier one has failed, so that one run lists every miss. Logs go to
# build/signoff/make/STEP.log and the summary to build/signoff/make/summary.txt.

SIGNOFF_LEVELS     := ntt_stage_pair ntt_entry falaise_ntt
SIGNOFF_PARTITIONS := ntt_stage_pair ntt_entry
SIGNOFF_DIR        := build/signoff/make
SIGNOFF_MAKE        = $(MAKE) --no-print-directory TOOL_THREADS=$(TOOL_THREADS)

# A full sign-off run takes most of the machine's memory, so no two may
# overlap. Each waits for a lock beside the build folder, which every
# checkout that shares that folder takes too.
SIGNOFF_LOCK ?= $(if $(realpath build),$(dir $(realpath build)),$(CURDIR)/)signoff.lock

# A configuration in signoff/ whose level has no build step here fails the
# run, so that none (an ECO's, say) is left out unnoticed.
SIGNOFF_CONFIGS := $(filter-out %.limits.toml %.bumps.toml,$(wildcard signoff/*.toml))
SIGNOFF_UNBUILT := $(filter-out $(patsubst %,signoff/%.toml,$(SIGNOFF_LEVELS)),$(SIGNOFF_CONFIGS))

# ONE STEP
# $(1) name, $(2) command. With $(3), the step passes only when the last
# line of its log starts with $(3).
signoff_step = start=$$(date +%s); echo "=== $(1)"; \
  if { $(2); } > $(SIGNOFF_DIR)/$(1).log 2>&1 $(if $(3),&& tail -1 $(SIGNOFF_DIR)/$(1).log | grep -q '^$(3)'); then \
    result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
  printf '%-28s %-5s %6d s\n' $(1) $$result $$(( $$(date +%s) - start )) | tee -a $(SIGNOFF_DIR)/summary.txt;

signoff_final = build/$(1)/results/asap7/$(1)/base/6_final

signoff:
	@mkdir -p $(SIGNOFF_DIR); failed=0; \
	echo "make signoff at $$(date -u '+%Y-%m-%d %H:%M UTC') on $$(git rev-parse --short HEAD 2>/dev/null)" \
	  | tee $(SIGNOFF_DIR)/summary.txt; \
	$(foreach config,$(SIGNOFF_UNBUILT),$(call signoff_step,unbuilt-$(basename $(notdir $(config))),\
	  echo "$(config) has no build step in scripts/signoff.mk"; false)) \
	\
	$(foreach level,$(SIGNOFF_PARTITIONS),$(call signoff_step,build-$(level),$(SIGNOFF_MAKE) final-$(level))) \
	$(call signoff_step,views,$(SIGNOFF_MAKE) ABSTRACT_STAGE=final $(addprefix abstract-,$(SIGNOFF_PARTITIONS))) \
	$(call signoff_step,build-falaise_ntt,$(SIGNOFF_MAKE) final-falaise_ntt) \
	\
	$(foreach level,$(SIGNOFF_LEVELS),$(call signoff_step,signoff-$(level),\
	  flock $(SIGNOFF_LOCK) signoff run signoff/$(level).toml -j $(TOOL_THREADS) --out $(SIGNOFF_DIR)/$(level),SIGNOFF PASS)) \
	\
	$(foreach level,$(SIGNOFF_LEVELS),$(call signoff_step,scan-shift-$(level),\
	  $(SIGNOFF_MAKE) SCAN_STAGE=6_final SCAN_THREADS=$(TOOL_THREADS) scan-shift-$(level))) \
	$(call signoff_step,fourstate,$(SIGNOFF_MAKE) fourstate) \
	$(call signoff_step,flat-timing,$(SIGNOFF_MAKE) STAGE=6_final flat-timing) \
	$(call signoff_step,latency,$(SIGNOFF_MAKE) check-latency) \
	$(foreach level,$(SIGNOFF_LEVELS),$(call signoff_step,floorplan-$(level),$(SIGNOFF_MAKE) check-floorplan-$(level))) \
	$(foreach level,$(SIGNOFF_LEVELS),$(call signoff_step,slvt-$(level),$(PYTHON) scripts/slvt_share.py $(call signoff_final,$(level)).v)) \
	$(call signoff_step,handoff,$(SIGNOFF_MAKE) $(addprefix handoff-,$(HANDOFF_LEVELS)) handoff-areas) \
	\
	echo "make signoff: $$failed failed, summary in $(SIGNOFF_DIR)/summary.txt" | tee -a $(SIGNOFF_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

.PHONY: signoff
