# EQUIVALENCE
# Needs the tool commands of tools/tools.mk. Each level's last netlist of the
# flow is proved equal to its RTL, with the RAMs and, at the top, the
# partitions compared at their pins as black boxes.
#   make equiv-ntt_stage_pair
#   make equiv-falaise_ntt EQUIV_STAGE=synth
#   make test-equiv
# EQUIV_STAGE is last (the newest database of an unbroken chain from the
# synthesized netlist), synth, or a database such as 5_route.

EQUIV_LEVELS := ntt_stage_pair ntt_entry falaise_ntt
EQUIV_STAGE  ?= last
EQUIV_WALL_S ?= 1500
EQUIV_DBS    := 3_place 4_cts 5_1_grt 5_route 6_final
EQUIV_RTL     = rtl/ntt_pkg.sv $(filter-out rtl/ntt_pkg.sv,$(sort $(wildcard rtl/*.sv)))

equiv_setting = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
                  print-$(2) 2>/dev/null | sed -n 's/^$(2): //p')

# The partitions' own timing views are left out, so that they stay black boxes.
equiv_libs = $(filter-out $(CURDIR)/build/%,$(call equiv_setting,$(1),SLOW_LIB_FILES))

# NETLIST OF THE FLOW
# Prints the newest netlist or database of the level whose chain back to the
# synthesized netlist is unbroken, so that a database older than a rerun
# synthesis is never taken.
define equiv_source
db=build/$(1)/results/asap7/$(1)/base; \
source=build/$(1)/synth/synth.v; \
if [ "$(EQUIV_STAGE)" = last ]; then \
  for name in $(EQUIV_DBS); do \
    if [ -f $$db/$$name.odb ] && [ $$db/$$name.odb -nt $$source ]; then source=$$db/$$name.odb; else break; fi; \
  done; \
elif [ "$(EQUIV_STAGE)" != synth ]; then \
  source=$$db/$(EQUIV_STAGE).odb; \
fi; \
echo $$source
endef

# ONE PROOF
# $(1) level, $(2) run name, $(3) netlist or database. The checker refuses
# paths through symbolic links and inputs in its own folder, so it runs in
# the real folder of build/verif/equiv/NAME with its inputs in in/.
# Where the RTL can give x (a read past the end of a FIFO's storage, say), an
# x of the reference may be any value, because synthesis picks one.
# The scan outputs leave both designs: the RTL ties them to zero and the
# stitched netlist drives them from the chains, which scan_en = 0 leaves
# unobserved.
define equiv_run
set -e; \
source=$(3); \
if [ ! -f "$$source" ]; then echo "equivalence of $(1): no netlist at $$source" >&2; exit 1; fi; \
mkdir -p build/verif/equiv/$(2); \
work=$$(readlink -f build/verif/equiv/$(2)); \
rm -rf $$work/in $$work/written.v $$work/report.json; \
mkdir -p $$work/in; \
echo "equivalence of $(1): $$source"; \
case $$source in \
  *.odb) \
    printf 'read_db %s\nwrite_verilog %s\n' "$$(readlink -f $$source)" $$work/written.v > $$work/write_netlist.tcl; \
    $(PNR_CMD) $$work/write_netlist.tcl > $$work/write_netlist.log 2>&1 || { tail -20 $$work/write_netlist.log; exit 1; }; \
    netlist=$$work/written.v ;; \
  *) netlist=$$source ;; \
esac; \
perl -0pe 's/(\bmodule\s+$(1)\s*\([^;]*?)\s*,\s*scan_out\b/$$1/; s/\boutput\s+((?:\[[^\]]*\]\s*)?)scan_out\s*;/wire $$1scan_out;/' \
  $$netlist > $$work/in/net.v; \
if grep -Eq '^\s*output\s.*\bscan_out\b' $$work/in/net.v; then echo "equivalence of $(1): scan_out is still a port of the netlist copy" >&2; exit 1; fi; \
if [ -d build/$(1)/synth/stages ]; then cp -r build/$(1)/synth/stages $$work/in/stages; fi; \
$(EQUIV_REF_CMD) --top $(1) $(addprefix --lib ,$(call equiv_libs,$(1))) \
  $(addprefix --blackbox ,$(call equiv_setting,$(1),SYNTH_BLACKBOXES)) --remove-port scan_out \
  --findings $$work/in/ref.findings -o $$work/in/ref.v $(EQUIV_RTL) > $$work/ref.log 2>&1 \
  || { tail -20 $$work/ref.log; exit 1; }; \
golden_x=free; \
if grep -Eq '^(x|z|undriven|full_case|parallel_case) ' $$work/in/ref.findings; then golden_x=dont_care; fi; \
{ \
  echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(call equiv_libs,$(1))))]"; \
  echo "mode: replace"; \
  echo "golden_x: $$golden_x"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {scan_en: 0}"; \
  if [ -d $$work/in/stages ]; then echo "hints: ['in/stages']"; fi; \
  echo "threads: $(TOOL_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; \
} > $$work/job.yaml; \
start=$$(date +%s); \
status=0; \
(cd $$work && $(EQUIV_CMD) job.yaml > eqcheck.out 2>&1) || status=$$?; \
grep -h 'Verdict\|differ' $$work/eqcheck.out | tail -5; \
echo "equivalence of $(1): exit $$status after $$(( $$(date +%s) - start )) s, in $$work"; \
exit $$status
endef

comma := ,
space := $(subst ,, )

$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%:
	@$(call equiv_run,$*,$*,$$($(call equiv_source,$*)))

# CHECK OF THE CHECK
# The stage pair's synthesized netlist passes, and a copy of it in which the
# cell that drives one output bit is swapped between buffer and inverter
# fails with exit 1 (not equivalent). Any other exit fails the test.
EQUIV_TEST_PORT := chain_out\[5\]

test-equiv: synth-ntt_stage_pair
	@$(call equiv_run,ntt_stage_pair,test-good,build/ntt_stage_pair/synth/synth.v)
	@mkdir -p build/verif/equiv
	perl -0pe 's/\b(INV|BUF)x\w+_ASAP7_75t_\w+(\s+\S+\s*\(\s*\.Y\($(EQUIV_TEST_PORT)\))/($$1 eq "INV" ? "BUFx2" : "INVx2")."_ASAP7_75t_R$$2"/e' \
	  build/ntt_stage_pair/synth/synth.v > build/verif/equiv/changed_gate.v
	@if cmp -s build/ntt_stage_pair/synth/synth.v build/verif/equiv/changed_gate.v; then \
	  echo "test-equiv: no buffer or inverter drives $(EQUIV_TEST_PORT), nothing was changed" >&2; exit 1; fi
	@diff build/ntt_stage_pair/synth/synth.v build/verif/equiv/changed_gate.v || true
	@status=0; ($(call equiv_run,ntt_stage_pair,test-changed,build/verif/equiv/changed_gate.v)) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "test-equiv: PASS (one changed gate found, exit 1)"; \
	else echo "test-equiv: FAIL (a changed gate gave exit $$status, not 1)" >&2; exit 1; fi

.PHONY: $(addprefix equiv-,$(EQUIV_LEVELS)) test-equiv
