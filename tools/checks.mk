# Project checks in the simulator: scan shift, four-state reset, read-to-egress latency

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS := 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIM_TOOL := poppy sim
GATE_SIM_OPTIONS := -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS)
RTL_SIM_OPTIONS := --threads $(CHECK_THREADS)
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: checks scan-shift xprop xprop-rtl xprop-synth latency sram-model sram-model-probe equiv-probe equiv-verdict \
  scan-shift-probe xprop-probe latency-probe

checks: scan-shift xprop latency

# cell models
# The kit models its RVT cells only. LVT and SLVT cells have the same
# functions, so their models are copies under the other name suffix.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v))
CELL_COPIES := $(foreach vt,L SL,$(patsubst %.v,$(CHECKS_DIR)/cells/%_$(vt).v,$(notdir $(CELL_MODELS))))

$(CHECKS_DIR)/cells/%_L.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS_DIR)/cells/%_SL.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# netlist_sources NETLIST BENCH: the netlist with the macro model, bench and cells
netlist_sources = $(if $(CELL_MODELS),$(1) sim/fakeram7_256x256.sv $(2) $(CELL_MODELS) $(CELL_COPIES),$(error no cell models in $(CELL_MODEL_DIR)))

# RTL: design.json's files and the models of sim/
RTL_SOURCES = $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("$(or $(DESIGN_JSON),design.json)"))["files"]))' 2>/dev/null),$(error no file list in $(or $(DESIGN_JSON),design.json)))
RTL_MODELS := sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_256x256.sv

# scan shift on the latest scan-inserted netlist
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/mimo_dec.v) $(BUILD)/place/placed.v)
SCAN_DIR := $(CHECKS_DIR)/scan

scan-shift: $(CELL_COPIES)
	@mkdir -p $(SCAN_DIR) && rm -f $(SCAN_DIR)/chains.f $(SCAN_DIR)/shift.log
	@test -f $(SCAN_NETLIST) || { echo "SCAN FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	@printf '%s\n' $(call netlist_sources,$(SCAN_NETLIST),tests/scan/scan_shift_tb.sv) > $(SCAN_DIR)/files.f
	@python3 tests/scan/scan_chains.py $(SCAN_NETLIST) --args $(SCAN_DIR)/chains.f > $(SCAN_DIR)/chains.rpt; traced=$$?; \
	  cat $(SCAN_DIR)/chains.rpt; test -s $(SCAN_DIR)/chains.f || exit 1; \
	  $(SIM_TOOL) -f $(SCAN_DIR)/files.f -f $(SCAN_DIR)/chains.f --top scan_shift_tb $(GATE_SIM_OPTIONS) \
	    > $(SCAN_DIR)/shift.log 2>&1; simulated=$$?; \
	  grep -v ': warning: ' $(SCAN_DIR)/shift.log; \
	  test $$traced -eq 0 && test $$simulated -eq 0 && grep -qx 'SCAN PASS' $(SCAN_DIR)/shift.log

# four-state run after reset, on the RTL and on the synthesized netlist
XPROP_RTL_SOURCES = $(RTL_SOURCES)
XPROP_NETLIST ?= $(BUILD)/synth/mimo_dec.v
XPROP_DIR := $(CHECKS_DIR)/xprop

xprop: xprop-rtl xprop-synth

xprop-rtl:
	@mkdir -p $(XPROP_DIR)/rtl && rm -f $(XPROP_DIR)/rtl/xprop.log
	@printf '%s\n' $(XPROP_RTL_SOURCES) $(RTL_MODELS) tests/xprop/xprop_tb.sv > $(XPROP_DIR)/rtl/files.f
	@$(SIM_TOOL) -f $(XPROP_DIR)/rtl/files.f --top xprop_tb $(RTL_SIM_OPTIONS) > $(XPROP_DIR)/rtl/xprop.log 2>&1; \
	  simulated=$$?; grep -v ': warning: ' $(XPROP_DIR)/rtl/xprop.log; \
	  test $$simulated -eq 0 && grep -qx 'XPROP PASS' $(XPROP_DIR)/rtl/xprop.log

xprop-synth: $(CELL_COPIES)
	@mkdir -p $(XPROP_DIR)/synth && rm -f $(XPROP_DIR)/synth/xprop.log
	@test -f $(XPROP_NETLIST) || { echo "XPROP FAIL: no netlist $(XPROP_NETLIST)"; exit 1; }
	@printf '%s\n' $(call netlist_sources,$(XPROP_NETLIST),tests/xprop/xprop_tb.sv) > $(XPROP_DIR)/synth/files.f
	@$(SIM_TOOL) -f $(XPROP_DIR)/synth/files.f --top xprop_tb $(GATE_SIM_OPTIONS) > $(XPROP_DIR)/synth/xprop.log 2>&1; \
	  simulated=$$?; grep -v ': warning: ' $(XPROP_DIR)/synth/xprop.log; \
	  test $$simulated -eq 0 && grep -qx 'XPROP PASS' $(XPROP_DIR)/synth/xprop.log

# read-to-egress latency on the RTL, against the specification's 8 cycles
LATENCY_LIMIT ?= 8
LATENCY_DIR := $(CHECKS_DIR)/latency

latency:
	@mkdir -p $(LATENCY_DIR) && rm -f $(LATENCY_DIR)/latency.log
	@printf '%s\n' $(RTL_SOURCES) $(RTL_MODELS) tests/latency/latency_tb.sv > $(LATENCY_DIR)/files.f
	@$(SIM_TOOL) -f $(LATENCY_DIR)/files.f --top latency_tb +limit=$(LATENCY_LIMIT) $(RTL_SIM_OPTIONS) \
	  > $(LATENCY_DIR)/latency.log 2>&1; simulated=$$?; grep -v ': warning: ' $(LATENCY_DIR)/latency.log; \
	  test $$simulated -eq 0 && grep -qx 'LATENCY PASS' $(LATENCY_DIR)/latency.log

# Probes: each check run on a bad input, where it must fail for the planted
# reason. A probe passes only when its check fails in that way.
SCAN_PROBE_DIR := $(CHECKS_DIR)/scan_probe
XPROP_PROBE_DIR := $(CHECKS_DIR)/xprop_probe
LATENCY_PROBE_DIR := $(CHECKS_DIR)/latency_probe

# chain 3 with its scan input tied low
scan-shift-probe:
	@mkdir -p $(SCAN_PROBE_DIR)
	sed "s/(scan_in\[3\])/(1'b0)/" $(SCAN_NETLIST) > $(SCAN_PROBE_DIR)/cut.v
	@! cmp -s $(SCAN_NETLIST) $(SCAN_PROBE_DIR)/cut.v || { echo "probe: no scan_in[3] in $(SCAN_NETLIST)"; exit 1; }
	! $(CHECKS_MAKE) scan-shift SCAN_NETLIST=$(SCAN_PROBE_DIR)/cut.v SCAN_DIR=$(SCAN_PROBE_DIR)
	@grep -q '^chain 3: .* bits wrong' $(SCAN_PROBE_DIR)/shift.log
	@grep -qx 'SCAN FAIL' $(SCAN_PROBE_DIR)/shift.log
	@echo "probe caught: chain 3 does not carry its pattern"

# the ingress tready register without its reset
xprop-probe:
	@mkdir -p $(XPROP_PROBE_DIR)
	sed "s/s_axis_tready <= 1'b0;/s_axis_tready <= cfg_valid \& (error_stop | room);/" rtl/mdec_ingress.sv \
	  > $(XPROP_PROBE_DIR)/mdec_ingress.sv
	@! cmp -s rtl/mdec_ingress.sv $(XPROP_PROBE_DIR)/mdec_ingress.sv || { echo "probe: no tready reset in rtl/mdec_ingress.sv"; exit 1; }
	! $(CHECKS_MAKE) xprop-rtl XPROP_DIR=$(XPROP_PROBE_DIR) \
	  XPROP_RTL_SOURCES="$(patsubst rtl/mdec_ingress.sv,$(XPROP_PROBE_DIR)/mdec_ingress.sv,$(RTL_SOURCES))"
	@grep -q '^s0_axis_tready is x' $(XPROP_PROBE_DIR)/rtl/xprop.log
	@grep -qx 'XPROP FAIL: a control output was unknown after reset' $(XPROP_PROBE_DIR)/rtl/xprop.log
	@echo "probe caught: s0_axis_tready unknown after reset"

# a limit of 5 cycles
latency-probe:
	! $(CHECKS_MAKE) latency LATENCY_LIMIT=5 LATENCY_DIR=$(LATENCY_PROBE_DIR)
	@grep -q '^LATENCY FAIL: .* limit 5$$' $(LATENCY_PROBE_DIR)/latency.log
	@echo "probe caught: latency above a limit of 5"

# the SRAM macro's simulation model: a second write replaces the first
SRAM_DIR := $(CHECKS_DIR)/sram
SRAM_MODEL ?= sim/fakeram7_256x256.sv

sram-model:
	@mkdir -p $(SRAM_DIR) && rm -f $(SRAM_DIR)/sram.log
	@$(SIM_TOOL) $(SRAM_MODEL) tests/sram/sram_model_tb.sv --top sram_model_tb $(RTL_SIM_OPTIONS) \
	  > $(SRAM_DIR)/sram.log 2>&1; simulated=$$?; grep -v ': warning: ' $(SRAM_DIR)/sram.log; \
	  test $$simulated -eq 0 && grep -qx 'SRAM MODEL PASS' $(SRAM_DIR)/sram.log

# a write that ORs into the old word, as in the kit's own model
SRAM_PROBE_DIR := $(CHECKS_DIR)/sram_probe

sram-model-probe:
	@mkdir -p $(SRAM_PROBE_DIR)
	sed 's/memory\[addr_in\] <= wd_in;/memory[addr_in] <= memory[addr_in] | wd_in;/' sim/fakeram7_256x256.sv \
	  > $(SRAM_PROBE_DIR)/fakeram7_256x256.sv
	@! cmp -s sim/fakeram7_256x256.sv $(SRAM_PROBE_DIR)/fakeram7_256x256.sv || { echo "probe: no write in the model"; exit 1; }
	! $(CHECKS_MAKE) sram-model SRAM_MODEL=$(SRAM_PROBE_DIR)/fakeram7_256x256.sv SRAM_DIR=$(SRAM_PROBE_DIR)
	@grep -q '^word written twice' $(SRAM_PROBE_DIR)/sram.log
	@grep -q '^SRAM MODEL FAIL' $(SRAM_PROBE_DIR)/sram.log
	@echo "probe caught: a second write ORed into the first"

# equivalence probe: the final netlist with its first NAND2 turned into a NOR2
EQUIV_PROBE_DIR := $(BUILD)/equiv_probe

equiv-probe: $(BUILD)/final/final.def $(BUILD)/synth/mimo_dec.v
	mkdir -p $(EQUIV_PROBE_DIR)_netlist
	perl -pe 'if (!$$done && s/\bNAND2x1_ASAP7_75t_R\b/NOR2x1_ASAP7_75t_R/) { $$done = 1 }' $(FINAL_DIR)/mimo_dec.v \
	  > $(EQUIV_PROBE_DIR)_netlist/mimo_dec.v
	! cmp -s $(FINAL_DIR)/mimo_dec.v $(EQUIV_PROBE_DIR)_netlist/mimo_dec.v
	! $(MAKE) --no-print-directory equiv-run EQUIV_NETLIST=$(EQUIV_PROBE_DIR)_netlist/mimo_dec.v EQUIV_RUN_DIR=$(EQUIV_PROBE_DIR)
	grep -q 'Verdict: ' $(EQUIV_PROBE_DIR)/eqcheck.log
	! grep -q 'Verdict: EQUIVALENT' $(EQUIV_PROBE_DIR)/eqcheck.log
	@echo "probe caught: a NAND2 turned into a NOR2, verdict $$(grep -o 'Verdict: [A-Z_]*' $(EQUIV_PROBE_DIR)/eqcheck.log)"

# one netlist against the RTL, with a verdict line of the project's own
# A proof that the checker could not decide, or a run that gave no verdict,
# fails as an error, apart from a netlist that differs.
equiv-verdict:
	@$(CHECKS_MAKE) equiv-run > /dev/null 2>&1; status=$$?; \
	  verdict=$$(grep -o 'Verdict: [A-Z_-]*' $(EQUIV_RUN_DIR)/eqcheck.log 2>/dev/null); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "Verdict: EQUIVALENT" ]; then echo "EQUIV PASS: $(EQUIV_NETLIST) equals the RTL"; \
	  elif [ "$$verdict" = "Verdict: NOT-EQUIVALENT" ]; then echo "EQUIV FAIL: $(EQUIV_NETLIST) differs from the RTL"; exit 1; \
	  else echo "EQUIV ERROR: no decided verdict on $(EQUIV_NETLIST) ($${verdict:-none}), see $(EQUIV_RUN_DIR)"; exit 1; fi

# Search clock gate: the bench's runs with tests/search_gate/search_gate_check.sv
# bound into the gate's cell, on the RTL and on each netlist of the build.
# In a netlist the cell is found by the gate's instance name.
SEARCH_GATE_DIR := $(CHECKS_DIR)/search_gate
SEARCH_GATE_NETLISTS ?= $(wildcard $(BUILD)/synth/mimo_dec.v $(BUILD)/final/mimo_dec.v)
SEARCH_GATE_RUNS ?= $(BENCH_RUNS)
SEARCH_GATE_CHECK := tests/search_gate/search_gate_check.sv
SEARCH_GATE_BENCH = $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("$(or $(DESIGN_JSON),design.json)"))["bench"]["files"]))' 2>/dev/null),$(error no bench in $(or $(DESIGN_JSON),design.json)))
SEARCH_GATE_RTL_SOURCES = $(RTL_SOURCES)

# search_gate_runs DIR: every run of SEARCH_GATE_RUNS from DIR/files.f, each judged by its last line
define search_gate_runs
failed=0; \
for run in $(SEARCH_GATE_RUNS); do \
  $(SIM_TOOL) -f $(1)/files.f --top $(BENCH_TOP) $(2) +test=$$run $(BENCH_PERIOD) > $(1)/$$run.log 2>&1; code=$$?; \
  last=$$(grep -v ': warning: ' $(1)/$$run.log | tail -n 1); \
  verdict=$$(grep -m 1 'BENCH FAIL' $(1)/$$run.log || echo "$$last"); \
  searches=$$(grep -c '^search gate: frame start' $(1)/$$run.log); \
  printf '%-14s %-12s %s\n' "$$run" "$$searches starts" "$$verdict"; \
  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || [ "$$verdict" != "BENCH PASS" ] || [ $$searches -eq 0 ]; then failed=1; fi; \
done; \
test $$failed -eq 0
endef

.PHONY: search-gate search-gate-rtl search-gate-netlists search-gate-probe

search-gate: search-gate-rtl search-gate-netlists

search-gate-rtl:
	@mkdir -p $(SEARCH_GATE_DIR)/rtl && rm -f $(SEARCH_GATE_DIR)/rtl/*.log
	@printf '%s\n' $(SEARCH_GATE_RTL_SOURCES) $(RTL_MODELS) $(SEARCH_GATE_BENCH) $(SEARCH_GATE_CHECK) \
	  tests/search_gate/search_gate_bind.sv > $(SEARCH_GATE_DIR)/rtl/files.f
	@echo "search gate on the RTL"
	@$(call search_gate_runs,$(SEARCH_GATE_DIR)/rtl,$(RTL_SIM_OPTIONS))

search-gate-netlists: $(CELL_COPIES)
	@test -n "$(SEARCH_GATE_NETLISTS)" || { echo "SEARCH GATE FAIL: no netlist in $(BUILD)"; exit 1; }
	@for netlist in $(SEARCH_GATE_NETLISTS); do \
	  dir=$(SEARCH_GATE_DIR)/$$(echo $$netlist | tr / _ | sed 's/\.v$$//'); \
	  mkdir -p $$dir && rm -f $$dir/*.log; \
	  python3 tests/search_gate/search_gate_net.py $$netlist --bind $$dir/search_gate_bind.sv || exit 1; \
	  printf '%s\n' $(call netlist_sources,$$netlist,$(SEARCH_GATE_BENCH) $(SEARCH_GATE_CHECK)) $$dir/search_gate_bind.sv \
	    > $$dir/files.f; \
	  $(call search_gate_runs,$$dir,$(GATE_SIM_OPTIONS)) || exit 1; \
	done

# Probes: the gate's enable tied high, in a copy of the RTL and in a copy of
# the first netlist, must fail the check in every run.
SEARCH_GATE_PROBE_DIR := $(CHECKS_DIR)/search_gate_probe
SEARCH_GATE_TOP = $(filter %/mimo_dec.sv,$(RTL_SOURCES))

search-gate-probe: $(CELL_COPIES)
	@mkdir -p $(SEARCH_GATE_PROBE_DIR)/src
	perl -0pe 's/(u_gate_search \(\s*\.clk\s*\(clk\),\s*\.enable\s*)\(search_clock_enable\)/$${1}(1'"'"'b1)/' \
	  $(SEARCH_GATE_TOP) > $(SEARCH_GATE_PROBE_DIR)/src/mimo_dec.sv
	@! cmp -s $(SEARCH_GATE_TOP) $(SEARCH_GATE_PROBE_DIR)/src/mimo_dec.sv || { echo "probe: no enable of u_gate_search in $(SEARCH_GATE_TOP)"; exit 1; }
	! $(CHECKS_MAKE) search-gate-rtl SEARCH_GATE_DIR=$(SEARCH_GATE_PROBE_DIR) \
	  SEARCH_GATE_RTL_SOURCES="$(patsubst $(SEARCH_GATE_TOP),$(SEARCH_GATE_PROBE_DIR)/src/mimo_dec.sv,$(RTL_SOURCES))"
	@test $$(grep -l '^BENCH FAIL: search gate: ' $(SEARCH_GATE_PROBE_DIR)/rtl/*.log | wc -l) -eq $(words $(SEARCH_GATE_RUNS)) || \
	  { echo "probe: not every run failed on the search gate with its enable tied high"; exit 1; }
	@echo "probe caught on the RTL: u_gate_search's enable tied high, in $(words $(SEARCH_GATE_RUNS)) of $(words $(SEARCH_GATE_RUNS)) runs"
	python3 tests/search_gate/search_gate_net.py $(firstword $(SEARCH_GATE_NETLISTS)) \
	  --bind $(SEARCH_GATE_PROBE_DIR)/search_gate_bind.sv --tie-enable $(SEARCH_GATE_PROBE_DIR)/src/tied.v
	! $(CHECKS_MAKE) search-gate-netlists SEARCH_GATE_DIR=$(SEARCH_GATE_PROBE_DIR) \
	  SEARCH_GATE_NETLISTS=$(SEARCH_GATE_PROBE_DIR)/src/tied.v
	@test $$(grep -l '^BENCH FAIL: search gate: ' $(SEARCH_GATE_PROBE_DIR)/*_tied/*.log | wc -l) -eq $(words $(SEARCH_GATE_RUNS)) || \
	  { echo "probe: not every netlist run failed on the search gate with its enable tied high"; exit 1; }
	@echo "probe caught on $(firstword $(SEARCH_GATE_NETLISTS)): the gate's ENA tied high, in $(words $(SEARCH_GATE_RUNS)) of $(words $(SEARCH_GATE_RUNS)) runs"
