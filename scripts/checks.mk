# BUS LATENCY
# Registers on the return bus and the twiddle bus, counted on the synthesized
# netlists of the top and both partitions (scripts/check_latency.py).
#   make check-latency
#   make test-check-latency

LATENCY_NETLISTS := build/falaise_ntt/synth/synth.v build/ntt_stage_pair/synth/synth.v \
                    build/ntt_entry/synth/synth.v
LATENCY_CASES    := tests/cases/latency

latency_setting = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
                    print-$(2) 2>/dev/null | sed -n 's/^$(2): //p')

# The partitions' own timing views are left out, so that their netlists are read.
latency_libs = $(sort $(filter-out $(CURDIR)/build/%,$(call latency_setting,falaise_ntt,SLOW_LIB_FILES) \
                 $(call latency_setting,ntt_stage_pair,SLOW_LIB_FILES)))

check-latency:
	$(PYTHON) scripts/check_latency.py --lib $(latency_libs) --netlist $(LATENCY_NETLISTS)

# A case at both limits passes, and the same case with one more register
# before the bank write fails.
test-check-latency:
	mkdir -p build/verif/latency
	$(PYTHON) scripts/check_latency.py --lib $(latency_libs) --netlist $(LATENCY_CASES)/at_limit.v
	@status=0; $(PYTHON) scripts/check_latency.py --lib $(latency_libs) \
	  --netlist $(LATENCY_CASES)/extra_register.v > build/verif/latency/extra_register.txt 2>&1 || status=$$?; \
	cat build/verif/latency/extra_register.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: return bus 8 > 7$$' build/verif/latency/extra_register.txt; then \
	  echo "test-check-latency: PASS (the extra register fails the check)"; \
	else echo "test-check-latency: FAIL (exit $$status without the expected finding)" >&2; exit 1; fi

.PHONY: check-latency test-check-latency
