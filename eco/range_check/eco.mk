# FUNCTIONAL ECO: RANGE CHECK
# A coefficient that is not below its transform's modulus flags the transform
# (doc/eco_range_check.rst). The released RTL, testbench, tests, constraints
# and flow stay as they are: the patch applies to a copy under
# build/eco/range_check/src, and the ECO's steps (eco/range_check/run.sh)
# start from the released databases.
#   make eco-range_check-released    the released levels' final DEFs against their SHA-256
#   make eco-range_check-lint        lint of the patched RTL at both sizes
#   make eco-range_check-model       the patched model's check of the range vectors
#   make eco-range_check-bench       the range-check run at both sizes, on the patched RTL
#   make eco-range_check             the ECO'd entry and top, with the entry's views
#   make test-eco-cones              the cone finder fails on an unchanged netlist

include eco/range_check/checks.mk

ECO_RC_BUILD := build/eco/range_check
ECO_RC_SRC   := $(ECO_RC_BUILD)/src

eco_rc_env = SYNTH_CMD='$(SYNTH_CMD)' PNR_CMD='$(PNR_CMD)' PNR_ORFS_ARGS='$(PNR_ORFS_ARGS)' \
             SIGNOFF_RUNS='$(SIGNOFF_RUNS)'

# RELEASED LAYOUTS
# make must still rebuild the 1.0 databases. Their final DEFs, as the
# release run clean-1 wrote them, are in released.sha256.
eco-range_check-released:
	sha256sum -c eco/range_check/released.sha256

# PATCHED COPY, LINT AND TESTBENCH
eco-range_check-src:
	$(eco_rc_env) bash eco/range_check/run.sh src

ECO_RC_LINT_SOURCES = $(patsubst rtl/%,$(ECO_RC_SRC)/rtl/%,$(filter rtl/%,$(LINT_SOURCES))) \
                      $(filter-out rtl/%,$(LINT_SOURCES))

eco-range_check-lint: eco-range_check-src
	verilator --lint-only --replication-limit 16384 --top-module falaise_ntt -DNTT_BUTTERFLIES=2 $(ECO_RC_LINT_SOURCES)
	verilator --lint-only --replication-limit 16384 --top-module falaise_ntt -DNTT_BUTTERFLIES=1 $(ECO_RC_LINT_SOURCES)

# The patched model's quick check on the range vectors, at both sizes, run in
# the patched copy. The released model, which does not flag, fails on them.
eco-range_check-model: eco-range_check-src
	cd $(ECO_RC_SRC) && $(PYTHON) -m model.selftest
	cd $(ECO_RC_SRC) && $(PYTHON) -m model.check --quick --cases $(CURDIR)/eco/range_check/tests/cases
	cd $(ECO_RC_SRC) && $(PYTHON) -m model.check --quick --size 1 --cases $(CURDIR)/eco/range_check/tests/cases/size1

test-eco-range_check-model:
	mkdir -p build/verif/eco_model
	@status=0; $(PYTHON) -m model.check --quick --cases eco/range_check/tests/cases \
	  > build/verif/eco_model/released.txt 2>&1 || status=$$?; tail -3 build/verif/eco_model/released.txt; \
	if [ $$status -ne 0 ] && grep -q 'range_.*flags 0x4, rebuilt tuser 0' build/verif/eco_model/released.txt; then \
	  echo "test-eco-range_check-model: PASS (the released model misses the flags)"; \
	else echo "test-eco-range_check-model: FAIL (exit $$status without the expected finding)" >&2; exit 1; fi

eco-range_check-bench: eco-range_check-src
	BENCH_THREADS=$(BENCH_THREADS) sh eco/range_check/bench.sh

# LAYOUT
# The entry's ECO reads the parasitics of the released entry's sign-off run
# in SIGNOFF_RUNS.
SIGNOFF_RUNS ?= build/signoff/make

eco-range_check-synth: eco-range_check-src
	$(eco_rc_env) bash eco/range_check/run.sh synth
	$(eco_rc_env) bash eco/range_check/run.sh top-synth

eco-range_check-entry: eco-range_check-synth
	$(eco_rc_env) bash eco/range_check/run.sh cones
	$(eco_rc_env) bash eco/range_check/run.sh entry

eco-range_check: eco-range_check-entry
	$(eco_rc_env) bash eco/range_check/run.sh views
	$(eco_rc_env) bash eco/range_check/run.sh top

# The cone finder, given the released netlist as the patched one, finds no
# changed point and fails.
test-eco-cones:
	mkdir -p build/verif/eco_cones
	@status=0; $(PYTHON) scripts/eco_cones.py --base build/ntt_entry/synth/synth.v --patched build/ntt_entry/synth/synth.v \
	  --lib $(call flow_setting,ntt_entry,SLOW_LIB_FILES) --tcl build/verif/eco_cones/cones.tcl \
	  --report build/verif/eco_cones/cones.txt > build/verif/eco_cones/unchanged.txt 2>&1 || status=$$?; \
	cat build/verif/eco_cones/unchanged.txt; \
	if [ $$status -eq 1 ] && grep -q 'no point changes' build/verif/eco_cones/unchanged.txt; then \
	  echo "test-eco-cones: PASS (an unchanged netlist fails)"; \
	else echo "test-eco-cones: FAIL (exit $$status without the expected finding)" >&2; exit 1; fi

.PHONY: eco-range_check-released eco-range_check-src eco-range_check-lint eco-range_check-bench \
        eco-range_check-model test-eco-range_check-model \
        eco-range_check-synth eco-range_check-entry eco-range_check test-eco-cones

# PICTURE
# The ECO'd entry's north end, where the new logic stands, drawn from its DEF
# against the released one (doc/images/ntt_entry_range_check.png).
eco-range_check-picture:
	$(PYTHON) scripts/eco_picture.py --lef $(call level_lefs,ntt_entry) \
	  --start build/ntt_entry/results/asap7/ntt_entry/base/6_final.def \
	  --final $(ECO_ENTRY_RESULTS)/6_final.def --area 0 240 30.5 333 --scale 14 \
	  --png doc/images/ntt_entry_range_check.png

.PHONY: eco-range_check-picture
