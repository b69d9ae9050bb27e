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

# PARTITION SCAN OUTPUTS
# Each partition's final netlist drives its scan outputs at 0 while scan_en is
# 0 (scripts/scan_out_zero.sh), as the top's functional-mode constraints take.
#   make scan-out-zero-ntt_stage_pair
#   make test-scan-out-zero

SCAN_OUT_LEVELS := ntt_stage_pair ntt_entry
scan_out_netlist = build/$(1)/results/asap7/$(1)/base/6_final.v

$(addprefix scan-out-zero-,$(SCAN_OUT_LEVELS)): scan-out-zero-%:
	scripts/scan_out_zero.sh $* $(call scan_out_netlist,$*) build/verif/scan_out/$* \
	  $(call latency_setting,$*,SLOW_LIB_FILES)

# The entry's netlist with the gate of chain 0 bypassed, so that its scan
# output follows the chain's last register, fails.
test-scan-out-zero:
	mkdir -p build/verif/scan_out
	perl -pe 'if (/scan_out_gate_0 \(\.A\(([^)]*)\)/) { $$a = $$1 } if (defined $$a && !$$done && /^\s*\.B\(/) { s/\.B\([^)]*\)/.B($$a)/; $$done = 1 }' \
	  $(call scan_out_netlist,ntt_entry) > build/verif/scan_out/bypassed.v
	@if cmp -s $(call scan_out_netlist,ntt_entry) build/verif/scan_out/bypassed.v; then \
	  echo "test-scan-out-zero: no scan_out_gate_0 in the entry's netlist, nothing was changed" >&2; exit 1; fi
	@status=0; scripts/scan_out_zero.sh ntt_entry build/verif/scan_out/bypassed.v build/verif/scan_out/bypassed \
	  $(call latency_setting,ntt_entry,SLOW_LIB_FILES) || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'proof did fail' build/verif/scan_out/bypassed/prove.log; then \
	  echo "test-scan-out-zero: PASS (the bypassed gate fails the proof)"; \
	else echo "test-scan-out-zero: FAIL (exit $$status without a failed proof)" >&2; exit 1; fi

.PHONY: $(addprefix scan-out-zero-,$(SCAN_OUT_LEVELS)) test-scan-out-zero

# ROUTER VIOLATIONS
# A route check's log must count both router reports with no violation
# (scripts/router_violations.sh). The clean case passes, and a violation in
# either report or a missing ECO report fails.
ROUTER_CASES := tests/cases/router_violations

test-router-violations:
	sh scripts/router_violations.sh $(ROUTER_CASES)/clean.log
	@for case in eco_violations route_violations eco_missing; do \
	  if sh scripts/router_violations.sh $(ROUTER_CASES)/$$case.log; then \
	    echo "test-router-violations: FAIL ($$case passed)" >&2; exit 1; fi; \
	done; echo "test-router-violations: PASS (the three bad logs fail the check)"

.PHONY: test-router-violations
