# SIGN-OFF OF EVERY LEVEL
#   make signoff           every level rebuilt to GDS, signed off, and held to the project's own checks
#   make -n signoff        the steps, without running them
# The reference model writes the test vectors that the benches read, beside
# the partitions' builds. The partitions' views are written from their final
# databases, and the top is built on them beside the partitions' sign-off
# runs. The top's sign-off run comes after those, since its level check reads
# them, beside the project's own checks. The range-check ECO is built on the
# released levels beside the top's sign-off run, once the entry's run has
# given the parasitics that its script reads, and its two levels are signed
# off after that, the top beside the project's checks on the ECO'd chip. The
# hand-off set of the ECO'd chip (the released stage pair, the ECO's entry
# and top) comes last, with the parasitics of each level's sign-off run, and
# then the top is timed from it alone against the top ECO's sign-off run;
# the two run one after the other, so that no two top sessions overlap.
# Every step runs even when an earlier one has failed, so that one run lists
# every miss. Logs go to
# build/signoff/make/STEP.log and the summary to build/signoff/make/summary.txt.

SIGNOFF_LEVELS     := ntt_stage_pair ntt_entry falaise_ntt
SIGNOFF_PARTITIONS := ntt_stage_pair ntt_entry
SIGNOFF_DIR        := build/signoff/make
SIGNOFF_MAKE        = $(MAKE) --no-print-directory TOOL_THREADS=$(TOOL_THREADS)
# The layouts are built at TOOL_THREADS, the count they were made with, since
# a different count can give a different layout. The sign-off command's own
# thread count changes no result, only its time: each partition's run gets
# SIGNOFF_THREADS, the two side by side with the top's build, and the top's
# run SIGNOFF_TOP_THREADS, beside the project's own checks.
SIGNOFF_THREADS     ?= 5
SIGNOFF_TOP_THREADS ?= 8

# A full sign-off run takes most of the machine's memory, so no two may
# overlap. Each waits for a lock beside the build folder, which every
# checkout that shares that folder takes too.
SIGNOFF_LOCK ?= $(if $(realpath build),$(dir $(realpath build)),$(CURDIR)/)signoff.lock

# The range-check ECO's levels, built on the released ones
# (eco/range_check/eco.mk)
SIGNOFF_ECO_LEVELS := ntt_entry_range_check falaise_ntt_range_check

# A configuration in signoff/ whose level has no build step here fails the
# run, so that none (an ECO's, say) is left out unnoticed.
SIGNOFF_CONFIGS := $(filter-out %.limits.toml %.bumps.toml,$(wildcard signoff/*.toml))
SIGNOFF_UNBUILT := $(filter-out $(patsubst %,signoff/%.toml,$(SIGNOFF_LEVELS) $(SIGNOFF_ECO_LEVELS)),$(SIGNOFF_CONFIGS))

# ONE STEP
# $(1) name, $(2) command. With $(3), the step passes only when the last
# line of its log starts with $(3). Each step writes one line to the summary,
# and the run counts the failed steps from there, so that steps may run side
# by side, each in a subshell: ( step ) & ( step ) & wait.
signoff_step = start=$$(date +%s); echo "=== $(1)"; \
  if { $(2); } > $(SIGNOFF_DIR)/$(1).log 2>&1 $(if $(3),&& tail -1 $(SIGNOFF_DIR)/$(1).log | grep -q '^$(3)'); then \
    result=PASS; else result=FAIL; fi; \
  printf '%-28s %-5s %6d s\n' $(1) $$result $$(( $$(date +%s) - start )) | tee -a $(SIGNOFF_DIR)/summary.txt;

# One step for each partition, each in the background: $(1) name prefix, $(2)
# a function of the level that gives the command, $(3) as for signoff_step.
signoff_partitions = $(foreach level,$(SIGNOFF_PARTITIONS),( $(call signoff_step,$(1)-$(level),$(call $(2),$(level)),$(3)) ) &)
signoff_build = $(SIGNOFF_MAKE) final-$(1)

signoff_final = build/$(1)/results/asap7/$(1)/base/6_final

# The release bars (nothing may be open) unless SIGNOFF_RELEASE=0.
SIGNOFF_RELEASE ?= 1

# The partitions' sign-off runs share the lock, so that they run side by side
# but never beside another checkout's top; the top's run holds it alone.
signoff_run = flock $(if $(filter falaise_ntt%,$(1)),,--shared) $(SIGNOFF_LOCK) \
  signoff run signoff/$(1).toml $(if $(filter 1,$(SIGNOFF_RELEASE)),--release) \
  -j $(if $(filter falaise_ntt%,$(1)),$(SIGNOFF_TOP_THREADS),$(SIGNOFF_THREADS)) --out $(SIGNOFF_DIR)/$(1)

# The project's own checks on the final layouts, one after another.
signoff_own_checks = \
	$(foreach level,$(SIGNOFF_LEVELS),$(call signoff_step,scan-shift-$(level),\
	  $(SIGNOFF_MAKE) SCAN_STAGE=6_final SCAN_THREADS=$(TOOL_THREADS) scan-shift-$(level))) \
	$(call signoff_step,fourstate,$(SIGNOFF_MAKE) fourstate) \
	$(call signoff_step,flat-timing,$(SIGNOFF_MAKE) STAGE=6_final flat-timing) \
	$(call signoff_step,latency,$(SIGNOFF_MAKE) check-latency) \
	$(foreach level,$(SIGNOFF_LEVELS),$(call signoff_step,floorplan-$(level),$(SIGNOFF_MAKE) check-floorplan-$(level))) \
	$(foreach level,$(SIGNOFF_LEVELS),$(call signoff_step,slvt-$(level),$(PYTHON) scripts/slvt_share.py $(call signoff_final,$(level)).v))

signoff:
	@mkdir -p $(SIGNOFF_DIR); \
	echo "make signoff at $$(date -u '+%Y-%m-%d %H:%M UTC') on $$(git rev-parse --short HEAD 2>/dev/null)" \
	  | tee $(SIGNOFF_DIR)/summary.txt; \
	$(foreach config,$(SIGNOFF_UNBUILT),$(call signoff_step,unbuilt-$(basename $(notdir $(config))),\
	  echo "$(config) has no build step in scripts/signoff.mk"; false)) \
	\
	( $(call signoff_step,model,$(SIGNOFF_MAKE) model) ) & \
	$(call signoff_partitions,build,signoff_build) wait; \
	$(call signoff_step,views,$(SIGNOFF_MAKE) ABSTRACT_STAGE=final $(addprefix abstract-,$(SIGNOFF_PARTITIONS))) \
	\
	( $(call signoff_step,build-falaise_ntt,$(SIGNOFF_MAKE) final-falaise_ntt) ) & \
	$(call signoff_partitions,signoff,signoff_run,SIGNOFF PASS) wait; \
	\
	( $(call signoff_step,signoff-falaise_ntt,$(call signoff_run,falaise_ntt),SIGNOFF PASS) ) & \
	( $(signoff_own_checks) \
	  $(call signoff_step,eco-released,$(SIGNOFF_MAKE) eco-range_check-released) \
	  $(call signoff_step,eco-build,$(SIGNOFF_MAKE) SIGNOFF_RUNS=$(SIGNOFF_DIR) eco-range_check) ) & wait; \
	\
	$(call signoff_step,signoff-ntt_entry_range_check,$(call signoff_run,ntt_entry_range_check),SIGNOFF PASS) \
	( $(call signoff_step,signoff-falaise_ntt_range_check,$(call signoff_run,falaise_ntt_range_check),SIGNOFF PASS) ) & \
	( $(foreach check,$(ECO_RANGE_CHECK_OWN_CHECKS),$(call signoff_step,$(check),$(SIGNOFF_MAKE) $(check))) ) & wait; \
	\
	$(call signoff_step,handoff,$(SIGNOFF_MAKE) SIGNOFF_RUNS=$(SIGNOFF_DIR) $(addprefix handoff-,$(HANDOFF_LEVELS)) \
	  handoff-areas handoff-docs) \
	$(call signoff_step,handoff-check,$(SIGNOFF_MAKE) SIGNOFF_RUNS=$(SIGNOFF_DIR) handoff-check) \
	\
	failed=$$(grep -c ' FAIL ' $(SIGNOFF_DIR)/summary.txt); \
	echo "make signoff: $$failed failed, summary in $(SIGNOFF_DIR)/summary.txt" | tee -a $(SIGNOFF_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

.PHONY: signoff
