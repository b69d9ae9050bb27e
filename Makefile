# Falaise-NTT build. `make` rebuilds every result from the committed files.

PYTHON ?= python3
SHELL  := /bin/bash

all: model lint

include tools/tools.mk
include tools/equiv.mk
include flow/flow.mk
include flow/falaise_ntt/top.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/handoff.mk
include scripts/signoff.mk
include tb/bench.mk
include eco/range_check/eco.mk

# REFERENCE MODEL AND VECTORS
# The larger scenarios (4,096 points and up, and the workloads) are not
# committed; this target writes them into tests/cases before any bench run.
model:
	$(PYTHON) -m model.vectors --set all
	$(PYTHON) -m model.check --cases tests/cases

model-quick:
	$(PYTHON) -m model.selftest
	$(PYTHON) -m model.check --quick --cases tests/cases

.PHONY: all model model-quick

# RTL LINT
# Both sizes, with the simulation models of the macros and the clock gate. The
# size-1 twiddle schedule is a 16,384-bit constant, past the linter's default
# replication limit.
LINT_SOURCES = rtl/ntt_pkg.sv rtl/ntt_carry_save_pkg.sv rtl/ntt_secded_pkg.sv rtl/ntt_entry_pkg.sv \
               $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) \
               tests/models/ram_fault_pkg.sv $(wildcard tests/models/fake*.sv) tests/models/ICGx1_ASAP7_75t_R.sv

lint:
	verilator --lint-only --replication-limit 16384 --top-module falaise_ntt -DNTT_BUTTERFLIES=2 $(LINT_SOURCES)
	verilator --lint-only --replication-limit 16384 --top-module falaise_ntt -DNTT_BUTTERFLIES=1 $(LINT_SOURCES)

.PHONY: lint

# EARLY SIGN-OFF AND SLVT SHARE ON THE PLACED LEVELS
# Both read the DEF written from a level's placed database.
early-%: $(TOP_BUILD)/placed/%.def
	signoff run signoff/$*.toml --early $< --out build/signoff/$*.early

slvt-%: $(TOP_BUILD)/placed/%.def
	$(PYTHON) scripts/slvt_share.py $<

.PRECIOUS: $(TOP_BUILD)/placed/%.def

# FOUR-STATE RESET CHECK
fourstate:
	SIM_CMD="$(SIM_CMD)" sh tests/fourstate/run.sh

.PHONY: fourstate
