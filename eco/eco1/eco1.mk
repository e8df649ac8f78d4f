# ECO 1, symmetric saturation: tests of the patched sources in build/eco1_src
# (make eco1-src), and probes that cross the base and ECO 1 benches and RTL

# The ECO 1 bench reads its cases from this folder, relative to the project root.
ECO1_SRC := build/eco1_src
ECO1_DIR := build/eco1_test
ECO1_DESIGN_FILES = $(addprefix $(ECO1_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))' 2>/dev/null))
ECO1_PROBE_RUN := scale

.PHONY: eco1-test eco1-model-test eco1-cases eco1-bench eco1-bench-probe eco1-base-bench-probe eco1-sources

eco1-test: eco1-model-test eco1-cases eco1-bench eco1-bench-probe eco1-base-bench-probe

eco1-sources:
	@test -f $(ECO1_SRC)/tb/mimo_dec_tb.sv && grep -q '^SYMMETRIC_SATURATION = True' $(ECO1_SRC)/model/mimo_dec_model.py || \
	  { echo "ECO1 FAIL: no patched sources in $(ECO1_SRC), run make eco1-src"; exit 1; }

eco1-model-test: eco1-sources
	cd $(ECO1_SRC) && python3 -m unittest discover -s model -p 'test_*.py'

# the patched generator must write the patched cases
eco1-cases: eco1-sources
	rm -rf $(ECO1_DIR)/cases
	python3 $(ECO1_SRC)/model/gen_cases.py --out $(ECO1_DIR)/cases
	diff -r -q $(ECO1_SRC)/tests/cases $(ECO1_DIR)/cases

# eco1_build DIR, FILES: the bench from FILES, built in DIR
define eco1_build
rm -rf $(1) && mkdir -p $(1)
printf '%s\n' $(2) > $(1)/files.f
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) --top-module $(BENCH_TOP) \
  -Mdir $(1)/verilator -f $(1)/files.f > $(1)/verilator.log 2>&1 || { tail -n 40 $(1)/verilator.log; exit 1; }
endef

# ECO 1 bench on ECO 1 RTL, every run
eco1-bench: eco1-sources
	$(call eco1_build,$(ECO1_DIR)/bench,$(wildcard $(ECO1_SRC)/sim/*.sv) $(ECO1_DESIGN_FILES) $(ECO1_SRC)/tb/mimo_dec_tb.sv)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(ECO1_DIR)/bench/verilator/V$(BENCH_TOP) +test=$$run $(BENCH_PERIOD) > $(ECO1_DIR)/bench/$$run.log 2>&1; code=$$?; \
	  last=$$(grep -v '^- ' $(ECO1_DIR)/bench/$$run.log | tail -n 1); \
	  verdict=$$(grep -m 1 'BENCH FAIL' $(ECO1_DIR)/bench/$$run.log || echo "$$last"); \
	  printf '%-14s %s\n' "$$run" "$$verdict"; \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || [ "$$verdict" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	exit $$failed

# Probes: each passes only when the bench fails on the lower limit.
# ECO 1 bench on the base RTL: a sample of -32768 at the egress
eco1-bench-probe: eco1-sources
	$(call eco1_build,$(ECO1_DIR)/bench_probe,$(BENCH_MODELS) $(BENCH_DESIGN_FILES) $(ECO1_SRC)/tb/mimo_dec_tb.sv)
	! $(ECO1_DIR)/bench_probe/verilator/V$(BENCH_TOP) +test=$(ECO1_PROBE_RUN) $(BENCH_PERIOD) \
	  > $(ECO1_DIR)/bench_probe/$(ECO1_PROBE_RUN).log 2>&1
	@grep -m 1 '^BENCH FAIL' $(ECO1_DIR)/bench_probe/$(ECO1_PROBE_RUN).log | \
	  grep '^BENCH FAIL: segment 0 beat [0-9]*: TX [0-9]* [IQ] is -32768, below the ECO 1 limit of -32767' || \
	  { echo "probe: the ECO 1 bench did not fail on -32768 with the base RTL"; exit 1; }
	@echo "probe caught: the base RTL's -32768 under the ECO 1 bench"

# base bench on the ECO 1 RTL: a beat that differs only where -32768 was expected and -32767 came
eco1-base-bench-probe: eco1-sources
	$(call eco1_build,$(ECO1_DIR)/base_bench_probe,$(wildcard $(ECO1_SRC)/sim/*.sv) $(ECO1_DESIGN_FILES) tb/mimo_dec_tb.sv)
	! $(ECO1_DIR)/base_bench_probe/verilator/V$(BENCH_TOP) +test=$(ECO1_PROBE_RUN) $(BENCH_PERIOD) \
	  > $(ECO1_DIR)/base_bench_probe/$(ECO1_PROBE_RUN).log 2>&1
	@python3 eco/eco1/saturation_failure.py $(ECO1_DIR)/base_bench_probe/$(ECO1_PROBE_RUN).log --expected 8000 --got 8001 || \
	  { echo "probe: the base bench did not fail on -32767 with the ECO 1 RTL"; exit 1; }
	@echo "probe caught: the ECO 1 RTL's -32767 under the base bench"
