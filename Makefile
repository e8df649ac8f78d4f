# mimo_dec implementation flow: synthesis, floorplan, placement and checks

# speed grade: 1g0 (1.0 GHz, the default) or 1g1 (1.1 GHz)
# Both grades share the RTL and the flow. The functional constraints take
# the core period from GRADE, and flow/grades.tcl holds what else differs.
# Each grade builds in a folder of its own and has its own configuration.
GRADES := 1g0 1g1
GRADE ?= 1g0
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE); known grades: $(GRADES))
endif
export GRADE
BASE_BUILD := $(if $(OUTLINE),build/$(OUTLINE),$(if $(filter 1g0,$(GRADE)),build,build/$(GRADE)))

# outline: empty for release 1.3's, or compact for the derivative of release
# 1.4, which builds ECO 1's function into a smaller die at grade 1g0 alone.
# The derivative is a full layout of its own, in build/compact, from the
# sources that ECO 1's patches make; no metal-only ECO runs on it.
OUTLINES := compact
OUTLINE ?=
ifneq ($(filter-out $(OUTLINES),$(OUTLINE)),)
$(error OUTLINE is $(OUTLINE); known outlines: $(OUTLINES))
endif
ifneq ($(OUTLINE),)
ifneq ($(GRADE),1g0)
$(error OUTLINE=$(OUTLINE) is built at grade 1g0 only)
endif
endif
export OUTLINE

# metal-only ECO: empty for the base, or eco1 (symmetric saturation)
# An ECO builds in a folder inside its grade's and starts from that grade's
# routed base. Its sources are a copy of the base's with eco/ECO/*.patch
# applied, in build/ECO_src, shared by the grades.
ECOS := eco1
ECO ?=
ifneq ($(filter-out $(ECOS),$(ECO)),)
$(error ECO is $(ECO); known ECOs: $(ECOS))
endif
ifneq ($(OUTLINE),)
ifneq ($(ECO),)
$(error OUTLINE=$(OUTLINE) has ECO 1 built in; it takes no ECO)
endif
endif
export ECO
BUILD := $(if $(ECO),$(BASE_BUILD)/$(ECO),$(BASE_BUILD))
SIGNOFF_CONFIG ?= $(if $(OUTLINE),signoff/mimo_dec_$(OUTLINE).toml,signoff/mimo_dec$(if $(filter 1g1,$(GRADE)),_1g1)$(if $(ECO),_eco).toml)

# patched sources: an ECO's, or ECO 1's for the derivative
SRC_ECO := $(if $(OUTLINE),eco1,$(ECO))
DESIGN_JSON := $(if $(SRC_ECO),eco/$(SRC_ECO)/design.json,design.json)
ECO_SRC := build/$(SRC_ECO)_src

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS := 8
PYTHON_EXE ?= python3

RTL_FILES := $(if $(SRC_ECO),$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))),$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

include tools/tools.mk
include tools/checks.mk
include tools/sim.mk
include eco/eco1/eco1.mk

# the tests named in the README
.PHONY: test
test: model-test cases bench xprop-rtl latency sram-model

# probe: the tlast run with its drain limit one beat under the 9 that
# Interface of mimo_dec, section tlast errors, allows after the transfer
BENCH_DRAIN_PROBE_LOG := $(BENCH_DIR)/drain_probe.log

.PHONY: bench-drain-probe
bench-drain-probe: $(BENCH_BINARY)
	! $(BENCH_BINARY) +test=tlast +drain_beats=8 $(BENCH_PERIOD) > $(BENCH_DRAIN_PROBE_LOG) 2>&1
	@grep -q "^BENCH FAIL: 9 egress beats after the tlast error's transfer, limit 8 " $(BENCH_DRAIN_PROBE_LOG) || \
	  { cat $(BENCH_DRAIN_PROBE_LOG); echo "probe: the tlast run did not fail on a drain limit of 8 beats"; exit 1; }
	@echo "probe caught: $$(grep -m 1 '^BENCH FAIL' $(BENCH_DRAIN_PROBE_LOG))"

# configuration and status latency across the clock crossing, at both
# grades' core periods, against the bounds derived in Interface of mimo_dec,
# section Configuration latency: ring to core 12 C + 9 R, core to ring
# 8 R + 4 C + max(4 R + 4 C, 32 C), with the ring period R at 10 ns
CONFIG_LATENCY_DIR := $(BUILD)/config_latency
CONFIG_LATENCY_PERIODS := 1 0.909
CONFIG_LATENCY_BINARY := $(CONFIG_LATENCY_DIR)/verilator/Vconfig_latency_tb
CONFIG_LATENCY_BOUND = python3 -c 'import sys; c, r = float(sys.argv[2]), 10.0; \
  print(round(12 * c + 9 * r if sys.argv[1] == "config" else 8 * r + 4 * c + max(4 * r + 4 * c, 32 * c), 3))'

.PHONY: config-latency config-latency-probe config-latency-build

config-latency-build: bench-design-files
	rm -rf $(CONFIG_LATENCY_DIR) && mkdir -p $(CONFIG_LATENCY_DIR)
	printf '%s\n' $(BENCH_MODELS) $(BENCH_DESIGN_FILES) tests/config_latency/config_latency_tb.sv > $(CONFIG_LATENCY_DIR)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) --top-module config_latency_tb \
	  -Mdir $(CONFIG_LATENCY_DIR)/verilator -f $(CONFIG_LATENCY_DIR)/files.f > $(CONFIG_LATENCY_DIR)/verilator.log 2>&1 \
	  || { tail -n 40 $(CONFIG_LATENCY_DIR)/verilator.log; exit 1; }

config-latency: config-latency-build
	@failed=0; \
	for period in $(CONFIG_LATENCY_PERIODS); do \
	  for mode in config status; do \
	    bound=$$($(CONFIG_LATENCY_BOUND) $$mode $$period); log=$(CONFIG_LATENCY_DIR)/$${mode}_$$period.log; \
	    $(CONFIG_LATENCY_BINARY) +mode=$$mode +period_ns=$$period +frames=1000 +limit_ns=$$bound > $$log 2>&1; \
	    grep -m 1 -E '^(config|status): |FAIL' $$log || echo "$$log: no result"; echo "  bound $$bound ns"; \
	    grep -qx 'CONFIG LATENCY PASS' $$log || failed=1; \
	  done; \
	done; \
	exit $$failed

# probe: the ring-to-core latency held to 50 ns
config-latency-probe: config-latency-build
	! $(CONFIG_LATENCY_BINARY) +mode=config +period_ns=1 +frames=200 +limit_ns=50 > $(CONFIG_LATENCY_DIR)/probe.log 2>&1
	@grep -q '^CONFIG LATENCY FAIL: config: .* over the bound of 50.0 ns' $(CONFIG_LATENCY_DIR)/probe.log || \
	  { cat $(CONFIG_LATENCY_DIR)/probe.log; echo "probe: the latency bench did not fail on a bound of 50 ns"; exit 1; }
	@echo "probe caught: $$(grep -m 1 -o 'config: .* over the bound of 50.0 ns' $(CONFIG_LATENCY_DIR)/probe.log)"

# the crossing's hold words against the clock edges that load them, by
# tests/cdc_hold/cdc_hold_check.sv bound into mdec_config_cdc: the crossing
# bench under random short core resets and the testbench's runs, both on the
# RTL at both grades' core periods; the probe, in which seed 4's mutants 17
# and 103 and a planted configuration-side change must each fail; and the
# least times of the crossing's survivors, for the record
CDC_HOLD_DIR := $(BUILD)/cdc_hold
CDC_HOLD = python3 tests/cdc_hold/cdc_hold.py --out $(CDC_HOLD_DIR) --periods $(CONFIG_LATENCY_PERIODS) --jobs $(BENCH_JOBS)

.PHONY: cdc-hold cdc-hold-probe cdc-hold-survivors

cdc-hold:
	@status=0; $(CDC_HOLD) crossing || status=1; $(CDC_HOLD) bench || status=1; exit $$status

cdc-hold-probe:
	$(CDC_HOLD) probe

cdc-hold-survivors:
	$(CDC_HOLD) survivors

# survivors of mutant seeds 1 to 4 against the design in the open proof
# tools, and the probe, in which each miter must fail on a change that reaches
# its outputs. A survivor whose proof fails or ends undecided fails the target.
MUTANT_PROOFS_DIR := $(BUILD)/mutant_proofs
# Seed 4's mutants 17 and 103 are caught by make cdc-hold-probe and are not
# listed here.
MUTANT_PROOF_SURVIVORS := seed1_19 seed1_104 seed2_7 seed3_99 seed2_19 seed4_18 seed2_95 seed3_94 seed3_16
MUTANT_PROOF_PROBES := seed1_19_bit12 seed3_97 seed1_91
MUTANT_PROOF_TIMEOUT ?= 900

.PHONY: mutant-proofs mutant-proofs-probe

mutant-proofs:
	@mkdir -p $(MUTANT_PROOFS_DIR); failed=0; \
	for mutant in $(MUTANT_PROOF_SURVIVORS); do \
	  python3 tests/mutant_proofs/prove.py $$mutant --out $(MUTANT_PROOFS_DIR) --timeout $(MUTANT_PROOF_TIMEOUT); \
	done | tee $(MUTANT_PROOFS_DIR)/summary.txt; \
	! grep -qv '^PROOF PASS' $(MUTANT_PROOFS_DIR)/summary.txt

mutant-proofs-probe:
	@mkdir -p $(MUTANT_PROOFS_DIR)/probe; \
	for mutant in $(MUTANT_PROOF_PROBES); do \
	  python3 tests/mutant_proofs/prove.py $$mutant --out $(MUTANT_PROOFS_DIR)/probe --timeout $(MUTANT_PROOF_TIMEOUT); \
	done | tee $(MUTANT_PROOFS_DIR)/probe/summary.txt; \
	test $$(grep -c '^PROOF FAIL' $(MUTANT_PROOFS_DIR)/probe/summary.txt) -eq $(words $(MUTANT_PROOF_PROBES))

# model vectors for the hand-off
# VECTOR_CASES names a subset of the cases, all of them by default.
VECTORS_DIR := $(BUILD)/vectors
VECTOR_CASES ?=

.PHONY: vectors
vectors:
	rm -rf $(VECTORS_DIR)
	python3 model/gen_cases.py --out $(VECTORS_DIR) $(addprefix --case ,$(VECTOR_CASES))
	cd $(VECTORS_DIR) && sha256sum */*.hex > SHA256SUMS

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
BASE_FINAL_DIR := $(BASE_BUILD)/final
PLACE_DIR := $(BUILD)/place
EQUIV_DIR := $(BUILD)/equiv
EARLY_DIR := $(BUILD)/early
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ECO_DIR := $(BUILD)/eco
FINAL_DIR := $(BUILD)/final
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: synth floorplan place equiv early check-floorplan ci-flow clean-flow FORCE \
  cts route eco gds signoff-timing signoff views equiv-final equiv-run
.NOTPARALLEL:

synth: $(SYNTH_DIR)/mimo_dec.v
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
place: $(PLACE_DIR)/placed.def
cts: $(CTS_DIR)/cts.def
route: $(ROUTE_DIR)/route.def
eco: $(ECO_DIR)/eco.def
gds: $(FINAL_DIR)/mimo_dec.gds
ci-flow: place equiv early check-floorplan

# Content stamps: a stage's stamp holds the checksums of its inputs and its
# settings, and is rewritten only when one of them changes. Each stage
# depends on its stamp alone, so a touched but unchanged file redoes nothing.
define stamp
@mkdir -p $(@D)
@{ md5sum $(1); printf '%s\n' 'GRADE=$(GRADE)' '$(subst ','\'',$(2))'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# synthesis
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl flow/rc.tcl

$(SYNTH_DIR)/inputs.md5: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(call run_synth,$(SYNTH_DIR)))

$(SYNTH_DIR)/mimo_dec.v: $(SYNTH_DIR)/inputs.md5
	rm -rf $(SYNTH_DIR)/stages
	$(call run_synth,$(SYNTH_DIR))
	cat $(SYNTH_DIR)/results.rpt

# patched sources: the base's with the ECO's patches applied
ifeq ($(SRC_ECO),)

# the base has no patched sources
.PHONY: eco-src
eco-src:
	@true

else

ECO_PATCHES := $(sort $(wildcard eco/$(SRC_ECO)/*.patch))
ECO_COPIED := rtl tb model sim design.json

$(ECO_SRC)/applied: $(ECO_PATCHES) $(RTL_FILES:$(ECO_SRC)/%=%) $(wildcard tb/* model/*.py sim/*.sv) design.json
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r $(ECO_COPIED) $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $(CURDIR)/$$patch || exit 1; done
	touch $@

$(RTL_FILES): $(ECO_SRC)/applied

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# The four-state reset checks and the latency check read the patched
# sources and the patched netlist, so they wait for them: in a clean
# checkout the ECO's layout is built from the base database before anything
# else has made either.
xprop-rtl latency: $(ECO_SRC)/applied
xprop-synth: $(SYNTH_DIR)/mimo_dec.v

endif

ifeq ($(ECO),)

# floorplan, pins, power grid
FLOORPLAN_INPUTS := $(SYNTH_DIR)/mimo_dec.v $(FUNC_SDC) flow/setup.tcl flow/rc.tcl \
  flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl
FLOORPLAN_RUN = $(call run_pnr,flow/floorplan.tcl,$(FLOORPLAN_DIR),NETLIST=$(SYNTH_DIR)/mimo_dec.v)

$(FLOORPLAN_DIR)/inputs.md5: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_RUN))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.md5
	$(FLOORPLAN_RUN)
	cat $(FLOORPLAN_DIR)/outline.rpt

# scan insertion and placement
PLACE_INPUTS := $(FLOORPLAN_DIR)/floorplan.odb $(FUNC_SDC) flow/setup.tcl flow/rc.tcl \
  flow/scan_swap.tcl flow/scan_stitch.tcl flow/place.tcl \
  flow/outline.tcl flow/spares.tcl flow/spare_flops.tcl $(if $(OUTLINE),flow/spare_plan_$(OUTLINE).txt,flow/spare_plan.txt)
PLACE_RUN = $(call run_pnr,flow/place.tcl,$(PLACE_DIR),DB=$(FLOORPLAN_DIR)/floorplan.odb)

$(PLACE_DIR)/inputs.md5: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_RUN))

$(PLACE_DIR)/placed.def: $(PLACE_DIR)/inputs.md5
	$(PLACE_RUN)
	cat $(PLACE_DIR)/summary.rpt
	QT_QPA_PLATFORM=offscreen DEF=$@ IMAGE=$(PLACE_DIR)/placed.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(PLACE_DIR)/image.log 2>&1

# clock tree, repair against the tree
CTS_INPUTS := $(PLACE_DIR)/placed.def $(FUNC_SDC) flow/setup.tcl flow/rc.tcl flow/outline.tcl flow/cts.tcl flow/clock_report.tcl
CTS_RUN = $(call run_pnr,flow/cts.tcl,$(CTS_DIR),DB=$(PLACE_DIR)/placed.odb)

$(CTS_DIR)/inputs.md5: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(CTS_RUN))

$(CTS_DIR)/cts.def: $(CTS_DIR)/inputs.md5
	$(CTS_RUN)
	cat $(CTS_DIR)/summary.rpt

# global and detailed routing
ROUTE_INPUTS := $(CTS_DIR)/cts.def $(FUNC_SDC) flow/setup.tcl flow/rc.tcl flow/outline.tcl flow/route.tcl
ROUTE_RUN = $(call run_pnr,flow/route.tcl,$(ROUTE_DIR),DB=$(CTS_DIR)/cts.odb)

$(ROUTE_DIR)/inputs.md5: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(ROUTE_RUN))

$(ROUTE_DIR)/route.def: $(ROUTE_DIR)/inputs.md5
	$(ROUTE_RUN)
	cat $(ROUTE_DIR)/summary.rpt

# fill, final database and netlist, parasitics
FINAL_INPUTS := $(ROUTE_DIR)/route.def $(FUNC_SDC) flow/setup.tcl flow/rc.tcl flow/finish.tcl flow/clock_report.tcl
FINAL_RUN = $(call run_pnr,flow/finish.tcl,$(FINAL_DIR),DB=$(ROUTE_DIR)/route.odb)

$(FINAL_DIR)/inputs.md5: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS),$(FINAL_RUN))

$(FINAL_DIR)/final.def: $(FINAL_DIR)/inputs.md5
	$(FINAL_RUN)
	cat $(FINAL_DIR)/summary.rpt

else

# the ECO on the grade's routed base: the patch on spare cells, routing of
# the changed nets alone with every other wire held, and the final database
ECO_PATCH_DIR := $(BUILD)/patch
ECO_ROUTE_DIR := $(BUILD)/route
ECO_INPUTS := $(BASE_FINAL_DIR)/final.def $(FUNC_SDC) flow/setup.tcl flow/rc.tcl flow/eco_patch.tcl flow/$(ECO).tcl \
  flow/eco_route.tcl flow/eco_splice.py flow/eco_route_check.tcl flow/check_eco_wires.py flow/eco_final.tcl flow/clock_report.tcl
ECO_PATCH_RUN = $(call run_pnr,flow/$(ECO).tcl,$(ECO_PATCH_DIR),DB=$(BASE_FINAL_DIR)/final.odb)

$(FINAL_DIR)/inputs.md5: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),$(ECO_PATCH_RUN))

$(FINAL_DIR)/final.def: $(FINAL_DIR)/inputs.md5
	rm -rf $(ECO_PATCH_DIR) $(ECO_ROUTE_DIR) && mkdir -p $(ECO_PATCH_DIR) $(FLOORPLAN_DIR)
	cp $(BASE_BUILD)/floorplan/floorplan.def $(FLOORPLAN_DIR)/floorplan.def
	$(ECO_PATCH_RUN) || { tail -5 $(ECO_PATCH_DIR)/$(ECO).log; exit 1; }
	cat $(ECO_PATCH_DIR)/summary.rpt
	$(MAKE) --no-print-directory eco-route ECO_ROUTE_DIR=$(ECO_ROUTE_DIR) ECO_BASE_DEF=$(BASE_FINAL_DIR)/final.def \
	  ECO_PATCHED_DEF=$(ECO_PATCH_DIR)/patched.def ECO_CHANGED_NETS=$(ECO_PATCH_DIR)/changed_nets.txt
	$(call run_pnr,flow/eco_final.tcl,$(FINAL_DIR),ROUTED_DEF=$(ECO_ROUTE_DIR)/routed.def)
	cp $(ECO_ROUTE_DIR)/routed.def $@
	cat $(FINAL_DIR)/summary.rpt

endif

# GDS: the final DEF with the kit's cell layouts; the SRAM has no layout in
# the kit and keeps its LEF pins
$(FINAL_DIR)/mimo_dec.gds: $(FINAL_DIR)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(FINAL_DIR)/final.def --platform $(PLATFORM_DIR) \
	  $(foreach vt,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fakeram7_*' --out $@ > $(FINAL_DIR)/merge_gds.log 2>&1 || { cat $(FINAL_DIR)/merge_gds.log; exit 1; }
	cat $(FINAL_DIR)/merge_gds.log
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DIR)/final.def IMAGE=$(FINAL_DIR)/final.png WIRES=1 PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(FINAL_DIR)/image.log 2>&1

# routed ECO on the final database, with the whole sign-off run's
# parasitics where they exist; its GDS is made as for the final database
ECO_RUN = $(call run_pnr,flow/eco.tcl,$(ECO_DIR),DB=$(FINAL_DIR)/final.odb SPEF_DIR=$(SIGNOFF_DIR)/full/parasitics)

$(ECO_DIR)/eco.def: $(FINAL_DIR)/final.def flow/eco.tcl
	mkdir -p $(ECO_DIR)
	$(ECO_RUN)
	cat $(ECO_DIR)/summary.rpt

# sign-off
# signoff-timing runs the timing checks alone, between layouts. signoff
# builds everything to GDS, runs the project's own layout checks and then
# the whole sign-off command.
SIGNOFF_TIMING_CHECKS := slack,electrical,clocks,sdc,constrained,exceptions

signoff-timing: $(FINAL_DIR)/mimo_dec.gds
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_TIMING_CHECKS) --out $(SIGNOFF_DIR)/timing

# SIGNOFF_ARGS passes options such as --record or --release to the sign-off
# command, whose run lands in $(SIGNOFF_DIR)/$(SIGNOFF_RUN).
SIGNOFF_ARGS ?=
SIGNOFF_RUN ?= full

# Every part runs even after another has failed, and the target fails if
# any of them did. The views are built first, since two of sign-off's faults
# damage them and their check must pass on the clean copy.
# picture of an ECO layout, with the changed nets and the spares in use
.PHONY: eco-picture
eco-picture:
	@test -n "$(ECO)" || { echo "eco-picture: set ECO"; exit 1; }
	python3 flow/eco_picture.py --def $(FINAL_DIR)/final.def $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef --nets $(ECO_PATCH_DIR)/changed_nets.txt --spares $(ECO_PATCH_DIR)/spares.rpt \
	  --out $(FINAL_DIR)/eco.svg
	convert $(FINAL_DIR)/eco.svg -resize 1280x $(FINAL_DIR)/eco.png

# Without ECO, signoff signs off the base and then every ECO of the grade.
# The derivative's outline has ECO 1 built in and is signed off alone.
ifneq ($(OUTLINE),)
signoff: signoff-level
else ifeq ($(ECO),)
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-level || status=1; \
	for eco in $(ECOS); do $(MAKE) --no-print-directory signoff-level ECO=$$eco || status=1; done; \
	exit $$status
else
signoff: signoff-level
endif

# Sign-off's faults plant each fault in a copy of the project under
# SIGNOFF_COPY_DIR, as many copies at once as the run has cores, so the free
# space there and on the build's disk is checked before anything else runs.
# The need is derived from the run, and SIGNOFF_DISK_NEED_GB can give one in
# its place.
SIGNOFF_COPY_DIR ?= /var/tmp
SIGNOFF_DISK_NEED_GB ?=
SIGNOFF_DISK_CHECK = python3 flow/check_disk.py --config $(SIGNOFF_CONFIG) --signoff-args='$(SIGNOFF_ARGS)' \
  --build build --copies $(SIGNOFF_COPY_DIR) $(if $(SIGNOFF_DISK_NEED_GB),--need-gb $(SIGNOFF_DISK_NEED_GB))

.PHONY: signoff-level signoff-disk-probe
signoff-level: $(FINAL_DIR)/mimo_dec.gds
	@$(SIGNOFF_DISK_CHECK)
	@status=0; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory equiv-final || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	python3 flow/check_floorplan.py --def $(FINAL_DIR)/final.def --floorplan $(FLOORPLAN_DIR)/floorplan.def \
	  --platform $(PLATFORM_DIR) --outline "$(OUTLINE)" > $(FINAL_DIR)/check_floorplan.rpt; \
	cat $(FINAL_DIR)/check_floorplan.rpt; grep -q '^FLOORPLAN PASS' $(FINAL_DIR)/check_floorplan.rpt || status=1; \
	grep '^port registers within' $(FINAL_DIR)/clocks.rpt || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/$(SIGNOFF_RUN) || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	exit $$status

# probe: a need above the free space must stop signoff-level at the disk
# check, before the project's checks and sign-off start (the layout is not
# remade, and the time-out ends anything that starts after a missed stop)
DISK_PROBE_DIR := $(BUILD)/disk_probe

signoff-disk-probe:
	rm -rf $(DISK_PROBE_DIR) && mkdir -p $(DISK_PROBE_DIR)
	@free=$$(df -B1G --output=avail $(SIGNOFF_COPY_DIR) | tail -1 | tr -d ' '); need=$$((free + 1000)); \
	! timeout 300 $(MAKE) --no-print-directory signoff-level -o $(FINAL_DIR)/mimo_dec.gds SIGNOFF_DISK_NEED_GB=$$need \
	  SIGNOFF_RUN=disk_probe > $(DISK_PROBE_DIR)/make.log 2>&1 || { cat $(DISK_PROBE_DIR)/make.log; echo "probe: signoff-level passed with a need of $$need GB"; exit 1; }; \
	grep -q "^DISK FAIL: need $$need.0 GB, free [0-9.]* GB on $(SIGNOFF_COPY_DIR)" $(DISK_PROBE_DIR)/make.log && \
	  tail -n 1 $(DISK_PROBE_DIR)/make.log | grep -q 'signoff-level\] Error 1$$' && test ! -e $(SIGNOFF_DIR)/disk_probe && \
	  ! grep -q -e '^signoff ' -e 'FLOORPLAN' -e 'SCAN ' -e 'EQUIV ' $(DISK_PROBE_DIR)/make.log || \
	  { cat $(DISK_PROBE_DIR)/make.log; echo "probe: the disk check did not stop signoff-level on a need of $$need GB"; exit 1; }; \
	echo "probe caught: $$(grep -m 1 '^DISK FAIL' $(DISK_PROBE_DIR)/make.log)"

# equivalence of the placed netlist (scan held off) with the RTL
$(EQUIV_DIR)/equivalent: $(PLACE_DIR)/placed.def $(SYNTH_DIR)/mimo_dec.v
	$(call run_equiv,$(PLACE_DIR)/placed.v,$(EQUIV_DIR))
	touch $@

equiv: $(EQUIV_DIR)/equivalent

# equivalence of the final netlist (scan held off) with the RTL
EQUIV_FINAL_DIR := $(BUILD)/equiv_final

$(EQUIV_FINAL_DIR)/equivalent: $(FINAL_DIR)/final.def $(SYNTH_DIR)/mimo_dec.v
	$(call run_equiv,$(FINAL_DIR)/mimo_dec.v,$(EQUIV_FINAL_DIR))
	touch $@

equiv-final: $(EQUIV_FINAL_DIR)/equivalent

# one netlist against the RTL, every time it is called
EQUIV_NETLIST ?= $(FINAL_DIR)/mimo_dec.v
EQUIV_RUN_DIR ?= $(BUILD)/equiv_run

equiv-run:
	$(call run_equiv,$(EQUIV_NETLIST),$(EQUIV_RUN_DIR))


# sign-off's early checks of constraints and taps on the placed layout
early: $(PLACE_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/placed.def --out $(EARLY_DIR)

# floorplan and scan targets on the placed layout
check-floorplan: $(PLACE_DIR)/placed.def
	python3 flow/check_floorplan.py --def $(PLACE_DIR)/placed.def --floorplan $(FLOORPLAN_DIR)/floorplan.def \
	  --platform $(PLATFORM_DIR) --outline "$(OUTLINE)" | tee $(PLACE_DIR)/check_floorplan.rpt
	@grep -q '^FLOORPLAN PASS' $(PLACE_DIR)/check_floorplan.rpt

# hand-off views of the final layout
# The views are written on every call and take no make prerequisite in
# build/final. The layout stages' stamps include flow/setup.tcl, so a
# prerequisite there could start a whole new layout.
# The GDS is the final one with its dates fixed, so that every build of a
# layout hands off the same file. We write it here rather than in the merge,
# because the final GDS depends on flow/merge_gds.py.
VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_DB ?= $(FINAL_DIR)/final.odb
VIEWS_SPEF ?= $(FINAL_DIR)/mimo_dec.spef
VIEWS_COPIES := mimo_dec.v mimo_dec_pg.v mimo_dec.spef
VIEWS_SESSIONS := abstract func shift slow fast shift_slow shift_fast \
  read_slow read_fast read_shift_slow read_shift_fast
VIEWS_MODELS := slow/mimo_dec_slow fast/mimo_dec_fast shift_slow/mimo_dec_shift_slow shift_fast/mimo_dec_shift_fast
VIEWS_CHECK = python3 flow/check_views.py --lef $(VIEWS_DIR)/mimo_dec.lef --def $(FINAL_DIR)/final.def \
  --netlist $(SYNTH_DIR)/mimo_dec.v --slow-lib $(VIEWS_DIR)/mimo_dec_slow.lib --fast-lib $(VIEWS_DIR)/mimo_dec_fast.lib \
  --shift-slow-lib $(VIEWS_DIR)/mimo_dec_shift_slow.lib --shift-fast-lib $(VIEWS_DIR)/mimo_dec_shift_fast.lib \
  --reset-paths $(VIEWS_WORK)/slow/reset_paths.rpt --reset-paths $(VIEWS_WORK)/fast/reset_paths.rpt

views:
	rm -rf $(VIEWS_DIR) && mkdir -p $(addprefix $(VIEWS_WORK)/,$(VIEWS_SESSIONS))
	$(call run_pnr,flow/views.tcl,$(VIEWS_WORK)/abstract,DB=$(VIEWS_DB))
	$(call run_pnr,flow/views_sdc.tcl,$(VIEWS_WORK)/func,DB=$(VIEWS_DB) MODE=func)
	$(call run_pnr,flow/views_sdc.tcl,$(VIEWS_WORK)/shift,DB=$(VIEWS_DB) MODE=shift SDC_FILE=$(SHIFT_SDC))
	$(call run_pnr,flow/views_liberty.tcl,$(VIEWS_WORK)/slow,DB=$(VIEWS_DB) SPEF=$(VIEWS_SPEF) CORNER=slow MODE=func)
	$(call run_pnr,flow/views_liberty.tcl,$(VIEWS_WORK)/fast,DB=$(VIEWS_DB) SPEF=$(VIEWS_SPEF) CORNER=fast MODE=func)
	$(call run_pnr,flow/views_liberty.tcl,$(VIEWS_WORK)/shift_slow,DB=$(VIEWS_DB) SPEF=$(VIEWS_SPEF) CORNER=slow MODE=shift SDC_FILE=$(SHIFT_SDC))
	$(call run_pnr,flow/views_liberty.tcl,$(VIEWS_WORK)/shift_fast,DB=$(VIEWS_DB) SPEF=$(VIEWS_SPEF) CORNER=fast MODE=shift SDC_FILE=$(SHIFT_SDC))
	cp $(VIEWS_WORK)/abstract/mimo_dec.lef $(VIEWS_WORK)/func/mimo_dec_func.sdc $(VIEWS_WORK)/shift/mimo_dec_shift.sdc \
	  $(foreach model,$(VIEWS_MODELS),$(VIEWS_WORK)/$(model).lib) $(addprefix $(FINAL_DIR)/,$(VIEWS_COPIES)) $(VIEWS_DIR)
	python3 flow/handoff_gds.py --gds $(FINAL_DIR)/mimo_dec.gds --out $(VIEWS_DIR)/mimo_dec.gds \
	  > $(VIEWS_WORK)/handoff_gds.rpt || { cat $(VIEWS_WORK)/handoff_gds.rpt; exit 1; }
	cat $(VIEWS_WORK)/handoff_gds.rpt
	python3 flow/handoff_gds.py --gds $(FINAL_DIR)/mimo_dec.gds --probe \
	  > $(VIEWS_WORK)/handoff_gds_probe.rpt || { cat $(VIEWS_WORK)/handoff_gds_probe.rpt; exit 1; }
	cat $(VIEWS_WORK)/handoff_gds_probe.rpt
	$(call run_pnr,flow/check_views.tcl,$(VIEWS_WORK)/read_slow,LIBERTY_FILES=$(VIEWS_DIR)/mimo_dec_slow.lib)
	$(call run_pnr,flow/check_views.tcl,$(VIEWS_WORK)/read_fast,LIBERTY_FILES=$(VIEWS_DIR)/mimo_dec_fast.lib)
	$(call run_pnr,flow/check_views.tcl,$(VIEWS_WORK)/read_shift_slow,LIBERTY_FILES=$(VIEWS_DIR)/mimo_dec_shift_slow.lib)
	$(call run_pnr,flow/check_views.tcl,$(VIEWS_WORK)/read_shift_fast,LIBERTY_FILES=$(VIEWS_DIR)/mimo_dec_shift_fast.lib)
	$(VIEWS_CHECK) > $(VIEWS_WORK)/check_views.rpt || { cat $(VIEWS_WORK)/check_views.rpt; exit 1; }
	cat $(VIEWS_WORK)/check_views.rpt
	$(VIEWS_CHECK) --probe > $(VIEWS_WORK)/check_views_probe.rpt || { cat $(VIEWS_WORK)/check_views_probe.rpt; exit 1; }
	cat $(VIEWS_WORK)/check_views_probe.rpt
	$(MAKE) --no-print-directory views-doc

# the views' checks again on the views already built, without writing them
# anew: the Liberty read-backs of the four models and the file checks
VIEWS_CHECK_DIR := $(BUILD)/views_check
VIEWS_CHECK_MODELS := mimo_dec_slow mimo_dec_fast mimo_dec_shift_slow mimo_dec_shift_fast

.PHONY: views-check
views-check:
	rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(addprefix $(VIEWS_CHECK_DIR)/,$(VIEWS_CHECK_MODELS))
	@for model in $(VIEWS_CHECK_MODELS); do \
	  $(call run_pnr,flow/check_views.tcl,$(VIEWS_CHECK_DIR)/$$model,LIBERTY_FILES=$(VIEWS_DIR)/$$model.lib) \
	    || { cat $(VIEWS_CHECK_DIR)/$$model/check_views.log; echo "VIEWS FAIL: $(VIEWS_DIR)/$$model.lib does not read back"; exit 1; }; \
	  cat $(VIEWS_CHECK_DIR)/$$model/liberty_read.rpt; \
	done
	$(VIEWS_CHECK) > $(VIEWS_CHECK_DIR)/check_views.rpt || { cat $(VIEWS_CHECK_DIR)/check_views.rpt; exit 1; }
	cat $(VIEWS_CHECK_DIR)/check_views.rpt

# the generated parts of doc/views.rst, and the views' README.txt
# Each grade has its own parts, and the derivative's outline has parts of
# its own in both notes. The pin tables of the integration notes are written
# first, because they need no recorded run, and the views note stops on a
# final DEF that no recorded run names.
VIEWS_PART := $(or $(OUTLINE),$(GRADE))

.PHONY: views-doc
views-doc:
	$(if $(OUTLINE),python3 flow/pin_table.py --def $(FINAL_DIR)/final.def --note doc/integration.rst --part $(OUTLINE))
	python3 flow/views_doc.py --views $(VIEWS_DIR) --def $(FINAL_DIR)/final.def --note doc/views.rst --grade $(VIEWS_PART) \
	  --readme $(VIEWS_DIR)/README.txt

# hold at FF on the final layout, with the fast corner alone and with both
# corners as the layout stages load them, in each mode; the two-corner
# sessions are held against the sign-off run in HOLD_CHECK_SIGNOFF
# Like the views, the sessions take no make prerequisite in build/final.
HOLD_CHECK_DIR := $(BUILD)/hold_check
HOLD_CHECK_DB ?= $(FINAL_DIR)/final.odb
HOLD_CHECK_SPEF ?= $(FINAL_DIR)/mimo_dec.spef
HOLD_CHECK_SIGNOFF ?= $(SIGNOFF_DIR)/full
HOLD_CHECK_RUN = $(call run_pnr,flow/hold_check.tcl,$(HOLD_CHECK_DIR)/$(1),DB=$(HOLD_CHECK_DB) SPEF=$(HOLD_CHECK_SPEF) $(2))
HOLD_CHECK_FAILED = { status=1; grep -qs '^HOLD-CHECK FAIL' $(HOLD_CHECK_DIR)/$(1)/summary.rpt || \
  echo "HOLD-CHECK FAIL: session $(1) stopped, see $(HOLD_CHECK_DIR)/$(1)/hold_check.log"; }

# sign-off's own FF hold, register to register apart from the port paths
# The derivative keeps 6 ps on every register-to-register path, in both
# modes, for the 4 to 6 ps that flat timing at a parent was expected to take
# inside a block. make flat-timing measures it: the derivative's parent read
# 0.55 ps less than the block alone (run r58). Port paths keep their
# budgets. Release 1.3 is reported unbounded.
HOLD_REGISTER_BOUND ?= $(if $(OUTLINE),6)
HOLD_SPLIT = python3 flow/hold_split.py --run $(1) $(if $(2),--bound $(2))

.PHONY: hold-check
hold-check: THREADS := 4
hold-check:
	rm -rf $(HOLD_CHECK_DIR) && mkdir -p $(addprefix $(HOLD_CHECK_DIR)/,fast_func fast_shift both_func both_shift)
	$(call HOLD_CHECK_RUN,fast_func,CORNER=fast)
	$(call HOLD_CHECK_RUN,fast_shift,CORNER=fast SDC_FILE=$(SHIFT_SDC))
	@status=0; \
	$(call HOLD_CHECK_RUN,both_func,REFERENCE=$(HOLD_CHECK_DIR)/fast_func SIGNOFF_RUN=$(HOLD_CHECK_SIGNOFF)) \
	  || $(call HOLD_CHECK_FAILED,both_func); \
	$(call HOLD_CHECK_RUN,both_shift,REFERENCE=$(HOLD_CHECK_DIR)/fast_shift SDC_FILE=$(SHIFT_SDC) SIGNOFF_RUN=$(HOLD_CHECK_SIGNOFF)) \
	  || $(call HOLD_CHECK_FAILED,both_shift); \
	$(call HOLD_SPLIT,$(HOLD_CHECK_SIGNOFF),$(HOLD_REGISTER_BOUND)) > $(HOLD_CHECK_DIR)/hold_split.rpt || status=1; \
	md5sum $(HOLD_CHECK_DB:.odb=.def) | tee $(HOLD_CHECK_DIR)/final_def.md5; \
	cat $(addsuffix /summary.rpt,$(addprefix $(HOLD_CHECK_DIR)/,fast_func fast_shift both_func both_shift)); \
	cat $(HOLD_CHECK_DIR)/hold_split.rpt; \
	exit $$status

# the block in a timing parent, flat and from its Liberty models
# flow/parent.py writes the parent from the final netlist's ports: the block
# among one neighbour register per port bit, whose side of each path is the
# budget that the block's constraints leave outside it. Each way, mode and
# corner is a session of its own, and flow/flat_timing.py holds the models
# to flat timing within FLAT_TIMING_BOUND and flat hold to 0 ps, and sets
# register-to-register hold against the block alone in sign-off run
# FLAT_TIMING_SIGNOFF. Like the views, the sessions take no make
# prerequisite in build/final.
FLAT_TIMING_DIR ?= $(BUILD)/flat_timing
FLAT_TIMING_SIGNOFF ?= $(SIGNOFF_DIR)/$(SIGNOFF_RUN)
FLAT_TIMING_BOUND := 2
FLAT_TIMING_WAYS := flat model
FLAT_TIMING_ENV = WAY=$(1) MODE=$(2) CORNER=$(3) PARENT_DIR=$(4)/parent PARENT_SDC=$(4)/parent/parent_$(2).sdc \
  NETLIST=$(FINAL_DIR)/mimo_dec.v SPEF=$(VIEWS_DIR)/mimo_dec.spef LEF=$(VIEWS_DIR)/mimo_dec.lef \
  LIBERTY=$(VIEWS_DIR)/mimo_dec_$(if $(filter shift,$(2)),shift_)$(3).lib
FLAT_TIMING_SESSION = mkdir -p $(4)/$(1)_$(2)_$(3) && \
  $(call run_pnr,flow/flat_timing.tcl,$(4)/$(1)_$(2)_$(3),$(call FLAT_TIMING_ENV,$(1),$(2),$(3),$(4)) $(5)) \
  || echo "FLAT TIMING FAIL: session $(1) $(2) $(3) stopped, see $(4)/$(1)_$(2)_$(3)/flat_timing.log"
FLAT_TIMING_REPORT = python3 flow/flat_timing.py --run $(1) --bound $(FLAT_TIMING_BOUND) --signoff $(FLAT_TIMING_SIGNOFF) \
  --def $(FINAL_DIR)/final.def

.PHONY: flat-timing flat-timing-probe
flat-timing: THREADS := 4
flat-timing:
	rm -rf $(FLAT_TIMING_DIR) && mkdir -p $(FLAT_TIMING_DIR)
	python3 flow/parent.py --netlist $(FINAL_DIR)/mimo_dec.v --part $(VIEWS_PART) --out $(FLAT_TIMING_DIR)/parent
	@$(foreach way,$(FLAT_TIMING_WAYS),$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call FLAT_TIMING_SESSION,$(way),$(mode),$(corner),$(FLAT_TIMING_DIR));)))
	@$(call FLAT_TIMING_REPORT,$(FLAT_TIMING_DIR)) > $(FLAT_TIMING_DIR)/flat_timing.rpt; status=$$?; \
	cat $(FLAT_TIMING_DIR)/flat_timing.rpt; exit $$status

# probe: copies of a passing run, one with the functional FF model's setup
# of s0_axis_tdata[0] made 20 ps smaller, the other with a parent SDC whose
# angle engine register on m_axis_tdata[0] asks 100 ps of hold; each
# session redone on its copy must fail for its own reason
FLAT_PROBE_DIR := $(FLAT_TIMING_DIR)/probe
FLAT_TIMING_COPIED = parent $(foreach way,$(FLAT_TIMING_WAYS),$(foreach mode,func shift,$(foreach corner,slow fast,$(way)_$(mode)_$(corner))))
FLAT_PROBE_PIN := s0_axis_tdata[0]
FLAT_PROBE_HOLD := set_assigned_check -hold -from [get_pins angle_m_axis_tdata_0/CLK] -to [get_pins angle_m_axis_tdata_0/D] 100

flat-timing-probe: THREADS := 4
flat-timing-probe:
	@grep -qx 'FLAT TIMING PASS' $(FLAT_TIMING_DIR)/flat_timing.rpt || \
	  { echo "probe: no passing run in $(FLAT_TIMING_DIR); run make flat-timing first"; exit 1; }
	rm -rf $(FLAT_PROBE_DIR) && mkdir -p $(FLAT_PROBE_DIR)/arc $(FLAT_PROBE_DIR)/hold
	cd $(FLAT_TIMING_DIR) && cp -r $(FLAT_TIMING_COPIED) probe/arc && cp -r $(FLAT_TIMING_COPIED) probe/hold
	python3 runs/plant_model_arc.py --lib $(VIEWS_DIR)/mimo_dec_fast.lib --pin '$(FLAT_PROBE_PIN)' --faster 20 \
	  --out $(FLAT_PROBE_DIR)/arc/mimo_dec_fast.lib
	rm -rf $(FLAT_PROBE_DIR)/arc/model_func_fast
	@$(call FLAT_TIMING_SESSION,model,func,fast,$(FLAT_PROBE_DIR)/arc,LIBERTY=$(FLAT_PROBE_DIR)/arc/mimo_dec_fast.lib)
	! $(call FLAT_TIMING_REPORT,$(FLAT_PROBE_DIR)/arc) > $(FLAT_PROBE_DIR)/arc.rpt
	@grep -q '^FLAT TIMING FAIL: func: model more optimistic than flat by [0-9.]* ps at $(subst [,\[,$(subst ],\],$(FLAT_PROBE_PIN))) (setup, FF), over the bound' \
	  $(FLAT_PROBE_DIR)/arc.rpt && test $$(grep -c '^FLAT TIMING FAIL' $(FLAT_PROBE_DIR)/arc.rpt) = 1 || \
	  { cat $(FLAT_PROBE_DIR)/arc.rpt; echo "probe: the check did not fail on the faster setup of $(FLAT_PROBE_PIN) alone"; exit 1; }
	@echo "probe caught: $$(grep '^FLAT TIMING FAIL' $(FLAT_PROBE_DIR)/arc.rpt)"
	{ cat $(FLAT_TIMING_DIR)/parent/parent_func.sdc; echo '$(FLAT_PROBE_HOLD)'; } > $(FLAT_PROBE_DIR)/hold/parent_func.sdc
	rm -rf $(FLAT_PROBE_DIR)/hold/flat_func_fast $(FLAT_PROBE_DIR)/hold/model_func_fast
	@$(foreach way,$(FLAT_TIMING_WAYS),$(call FLAT_TIMING_SESSION,$(way),func,fast,$(FLAT_PROBE_DIR)/hold,\
	  PARENT_SDC=$(FLAT_PROBE_DIR)/hold/parent_func.sdc);)
	! $(call FLAT_TIMING_REPORT,$(FLAT_PROBE_DIR)/hold) > $(FLAT_PROBE_DIR)/hold.rpt
	@grep -q '^FLAT TIMING FAIL: flat hold -[0-9.]* ps at m_axis_tdata\[0\], func mode at FF, below 0 ps$$' $(FLAT_PROBE_DIR)/hold.rpt && \
	  ! grep -q '^FLAT TIMING FAIL: .*more optimistic' $(FLAT_PROBE_DIR)/hold.rpt || \
	  { cat $(FLAT_PROBE_DIR)/hold.rpt; echo "probe: the check did not fail on the hold asked at m_axis_tdata[0]"; exit 1; }
	@echo "probe caught: $$(grep '^FLAT TIMING FAIL: flat hold .* at m_axis_tdata' $(FLAT_PROBE_DIR)/hold.rpt)"

# probe: release 1.0's layout with SS read first, against its sign-off run
# r08, where both two-corner sessions must fail on a register-to-register
# endpoint that reads more slack than with FF alone
HOLD_PROBE_DIR := $(BUILD)/hold_check_probe

.PHONY: hold-check-probe
hold-check-probe:
	@test -n "$(HOLD_PROBE_DB)" && test -n "$(HOLD_PROBE_SPEF)" && test -n "$(HOLD_PROBE_SIGNOFF)" || \
	  { echo "probe: set HOLD_PROBE_DB, HOLD_PROBE_SPEF and HOLD_PROBE_SIGNOFF to the final database, parasitics and sign-off run r08 of release 1.0"; exit 1; }
	@test -f $(HOLD_PROBE_DB) && test -f $(HOLD_PROBE_SPEF) && test -d $(HOLD_PROBE_SIGNOFF)/timing || \
	  { echo "probe: $(HOLD_PROBE_DB), $(HOLD_PROBE_SPEF) or $(HOLD_PROBE_SIGNOFF)/timing not found"; exit 1; }
	! $(MAKE) --no-print-directory hold-check FIRST_CORNER=slow HOLD_CHECK_DIR=$(HOLD_PROBE_DIR) \
	  HOLD_CHECK_DB=$(HOLD_PROBE_DB) HOLD_CHECK_SPEF=$(HOLD_PROBE_SPEF) HOLD_CHECK_SIGNOFF=$(HOLD_PROBE_SIGNOFF)
	@for mode in func shift; do \
	  summary=$(HOLD_PROBE_DIR)/both_$$mode/summary.rpt; \
	  grep -qx "mode $$mode, corners loaded: slow fast, timed at fast" $$summary && \
	  grep -q '^against sign-off .*, bound [0-9]* ps$$' $$summary && \
	  grep -q "^HOLD-CHECK FAIL: $$mode: register-to-register endpoint .* against FF alone, over 1 ps$$" $$summary || \
	  { echo "probe: session both_$$mode did not fail on SS read first"; exit 1; }; \
	done
	@echo "probe caught: SS read first, $$(grep -ho 'endpoint .* against FF alone' $(HOLD_PROBE_DIR)/both_func/summary.rpt)"

# probe of the register-to-register bound on a copy of a sign-off run's FF
# hold reports: the copy passes as it is, fails once its worst
# register-to-register check in the functional mode reads 5 ps, and fails
# once a slack in its facts cannot be read
HOLD_SPLIT_PROBE_RUN ?= $(HOLD_CHECK_SIGNOFF)
HOLD_SPLIT_PROBE_DIR := $(BUILD)/hold_split_probe

.PHONY: hold-split-probe
hold-split-probe:
	@test -d $(HOLD_SPLIT_PROBE_RUN)/timing || { echo "probe: no sign-off run in $(HOLD_SPLIT_PROBE_RUN)"; exit 1; }
	rm -rf $(HOLD_SPLIT_PROBE_DIR) && mkdir -p $(HOLD_SPLIT_PROBE_DIR)
	$(call HOLD_SPLIT,$(HOLD_SPLIT_PROBE_RUN),6) > $(HOLD_SPLIT_PROBE_DIR)/clean.rpt || \
	  { cat $(HOLD_SPLIT_PROBE_DIR)/clean.rpt; echo "probe: the run itself does not pass 6 ps, so it cannot take the fault"; exit 1; }
	@endpoint=$$(python3 runs/plant_hold_fault.py --run $(HOLD_SPLIT_PROBE_RUN) --out $(HOLD_SPLIT_PROBE_DIR)/slack \
	  --fault slack --slack 5) || exit 1; \
	! $(call HOLD_SPLIT,$(HOLD_SPLIT_PROBE_DIR)/slack,6) > $(HOLD_SPLIT_PROBE_DIR)/slack.rpt || \
	  { echo "probe: the check passed $$endpoint at 5 ps"; exit 1; }; \
	test "$$(grep '^HOLD SPLIT FAIL' $(HOLD_SPLIT_PROBE_DIR)/slack.rpt | cut -d' ' -f4-12)" = \
	  "func: register to register +5.00 ps at $$endpoint from" || \
	  { cat $(HOLD_SPLIT_PROBE_DIR)/slack.rpt; echo "probe: the check did not fail on $$endpoint alone"; exit 1; }; \
	echo "probe caught: $$(grep '^HOLD SPLIT FAIL' $(HOLD_SPLIT_PROBE_DIR)/slack.rpt)"
	@endpoint=$$(python3 runs/plant_hold_fault.py --run $(HOLD_SPLIT_PROBE_RUN) --out $(HOLD_SPLIT_PROBE_DIR)/garble \
	  --fault garble) || exit 1; \
	! $(call HOLD_SPLIT,$(HOLD_SPLIT_PROBE_DIR)/garble,6) > $(HOLD_SPLIT_PROBE_DIR)/garble.rpt || \
	  { echo "probe: the check passed an unreadable slack at $$endpoint"; exit 1; }; \
	grep -q "^HOLD SPLIT FAIL: func: .*sta.tsv:[0-9]*: 'n/a' is not a number$$" $(HOLD_SPLIT_PROBE_DIR)/garble.rpt || \
	  { cat $(HOLD_SPLIT_PROBE_DIR)/garble.rpt; echo "probe: the check did not stop on the unreadable slack"; exit 1; }; \
	echo "probe caught: $$(grep '^HOLD SPLIT FAIL' $(HOLD_SPLIT_PROBE_DIR)/garble.rpt)"

# one FF hold path (HOLD_TRACE_FROM, a clock pin, to HOLD_TRACE_TO) stage
# by stage in the layout's timer and in OpenROAD with sign-off's libraries,
# each with the layout's parasitics and with those of the sign-off run
# HOLD_TRACE_RUN; the pins are taken unexpanded, so a $ needs no escape
HOLD_TRACE_RUN ?= $(HOLD_CHECK_SIGNOFF)
HOLD_TRACE_DB ?= $(HOLD_CHECK_DB)
HOLD_TRACE_SPEF ?= $(HOLD_CHECK_SPEF)
HOLD_TRACE_DIR := $(BUILD)/hold_trace
HOLD_TRACE_FF_LIBS := $(foreach vt,RVT LVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),\
  AO_%_FF_nldm_211120.lib.gz INVBUF_%_FF_nldm_220122.lib.gz OA_%_FF_nldm_211120.lib.gz SEQ_%_FF_nldm_220123.lib \
  SIMPLE_%_FF_nldm_211120.lib.gz))) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
HOLD_TRACE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
# Sign-off times some libraries from copies of its own, which the run keeps.
HOLD_TRACE_SIGNOFF_LIBS = $(foreach lib,$(HOLD_TRACE_FF_LIBS),\
  $(firstword $(wildcard $(HOLD_TRACE_RUN)/liberty$(abspath $(lib))) $(lib)))
HOLD_TRACE_PINS = FROM='$(value HOLD_TRACE_FROM)' TO='$(value HOLD_TRACE_TO)'
HOLD_TRACE_OPENROAD = env THREADS=$(THREADS) STAGE_DIR=$(HOLD_TRACE_DIR)/$(1) SDC_FILE=$(FUNC_SDC) $(HOLD_TRACE_PINS) \
  LIBERTY="$(HOLD_TRACE_SIGNOFF_LIBS)" LEFS="$(HOLD_TRACE_LEFS)" DEF=$(HOLD_TRACE_DB:.odb=.def) SPEF=$(2) SPEF_ONCE=1 \
  openroad -no_init -no_splash -threads $(THREADS) -exit runs/hold_trace.tcl > $(HOLD_TRACE_DIR)/$(1)/hold_trace.log 2>&1

.PHONY: hold-trace
hold-trace: THREADS := 4
hold-trace:
	@test -n '$(value HOLD_TRACE_FROM)' && test -n '$(value HOLD_TRACE_TO)' && test -d $(HOLD_TRACE_RUN)/parasitics || \
	  { echo "hold-trace: set HOLD_TRACE_FROM and HOLD_TRACE_TO, and HOLD_TRACE_RUN to a sign-off run"; exit 1; }
	rm -rf $(HOLD_TRACE_DIR) && mkdir -p $(addprefix $(HOLD_TRACE_DIR)/,layout layout_signoff_rc openroad openroad_layout_rc)
	$(call run_pnr,runs/hold_trace.tcl,$(HOLD_TRACE_DIR)/layout,DB=$(HOLD_TRACE_DB) SPEF=$(HOLD_TRACE_SPEF) $(HOLD_TRACE_PINS))
	$(call run_pnr,runs/hold_trace.tcl,$(HOLD_TRACE_DIR)/layout_signoff_rc,DB=$(HOLD_TRACE_DB) \
	  SPEF=$(HOLD_TRACE_RUN)/parasitics/FF.spef $(HOLD_TRACE_PINS))
	$(call HOLD_TRACE_OPENROAD,openroad,$(HOLD_TRACE_RUN)/parasitics/FF.spef)
	$(call HOLD_TRACE_OPENROAD,openroad_layout_rc,$(HOLD_TRACE_SPEF))
	python3 runs/hold_path_compare.py --first $(HOLD_TRACE_DIR)/layout/path.rpt \
	  --second $(HOLD_TRACE_DIR)/openroad/path.rpt > $(HOLD_TRACE_DIR)/stages.rpt
	python3 runs/spef_compare.py --first $(HOLD_TRACE_SPEF) --second $(HOLD_TRACE_RUN)/parasitics/FF.spef \
	  --nets $(HOLD_TRACE_DIR)/layout/nets.txt > $(HOLD_TRACE_DIR)/nets.rpt
	@for session in layout layout_signoff_rc openroad openroad_layout_rc; do \
	  echo "$$session: $$(head -1 $(HOLD_TRACE_DIR)/$$session/path.rpt)"; done
	@sed -n '/^clock paths part/,$$p' $(HOLD_TRACE_DIR)/stages.rpt

# the final layout extracted again with other settings (EXTRACT_TRIAL_ARGS,
# and a script EXTRACT_TRIAL_HOOK sourced ahead of the extraction), and the
# path of hold-trace timed on it in the layout's timer
EXTRACT_TRIAL_DIR ?= $(BUILD)/extract_trial
EXTRACT_TRIAL_ENV = DB=$(HOLD_TRACE_DB) EXTRACT_ARGS='$(EXTRACT_TRIAL_ARGS)' \
  $(if $(EXTRACT_TRIAL_HOOK),TRIAL_HOOK=$(EXTRACT_TRIAL_HOOK)) $(if $(EXTRACTION_VERSION),EXTRACTION_VERSION=$(EXTRACTION_VERSION))

.PHONY: extract-trial
extract-trial: THREADS := 4
extract-trial:
	@test -n '$(value HOLD_TRACE_FROM)' && test -n '$(value HOLD_TRACE_TO)' && test -d $(HOLD_TRACE_RUN)/parasitics || \
	  { echo "extract-trial: set HOLD_TRACE_FROM and HOLD_TRACE_TO, and HOLD_TRACE_RUN to a sign-off run"; exit 1; }
	rm -rf $(EXTRACT_TRIAL_DIR) && mkdir -p $(EXTRACT_TRIAL_DIR)/path
	$(call run_pnr,runs/extract_trial.tcl,$(EXTRACT_TRIAL_DIR),$(EXTRACT_TRIAL_ENV))
	$(call run_pnr,runs/hold_trace.tcl,$(EXTRACT_TRIAL_DIR)/path,DB=$(HOLD_TRACE_DB) SPEF=$(EXTRACT_TRIAL_DIR)/trial.spef \
	  $(HOLD_TRACE_PINS))
	python3 runs/spef_compare.py --first $(EXTRACT_TRIAL_DIR)/trial.spef --second $(HOLD_TRACE_RUN)/parasitics/FF.spef \
	  --nets $(EXTRACT_TRIAL_DIR)/path/nets.txt > $(EXTRACT_TRIAL_DIR)/nets.rpt
	@echo "trial '$(EXTRACT_TRIAL_ARGS)' $(notdir $(EXTRACT_TRIAL_HOOK)) $(EXTRACTION_VERSION): $$(head -1 $(EXTRACT_TRIAL_DIR)/path/path.rpt);" \
	  "$$(grep '^total cap' $(EXTRACT_TRIAL_DIR)/nets.rpt)" | tee $(EXTRACT_TRIAL_DIR)/trial.rpt

# the clock trees stage by stage at SS on the final layout: each clock's
# nearest and farthest sink traced back to its pin
CLOCK_STAGES_DIR := $(BUILD)/clock_stages
CLOCK_STAGES_DB ?= $(FINAL_DIR)/final.odb
CLOCK_STAGES_SPEF ?= $(FINAL_DIR)/mimo_dec.spef

.PHONY: clock-stages
clock-stages: THREADS := 4
clock-stages:
	rm -rf $(CLOCK_STAGES_DIR) && mkdir -p $(CLOCK_STAGES_DIR)
	$(call run_pnr,flow/clock_stages.tcl,$(CLOCK_STAGES_DIR),DB=$(CLOCK_STAGES_DB) SPEF=$(CLOCK_STAGES_SPEF) CORNER=slow)
	cat $(CLOCK_STAGES_DIR)/clock_stages.rpt

# power at TT by group of cells, on a sign-off run's layout, parasitics and
# workload; the first pass must agree with the run's own power by instance
POWER_GROUPS_RUN ?= $(SIGNOFF_DIR)/full
POWER_GROUPS_DIR := $(BUILD)/power_groups

.PHONY: power-groups
power-groups: THREADS := 4
power-groups:
	@test -d $(POWER_GROUPS_RUN) || { echo "POWER GROUPS FAIL: no sign-off run in $(POWER_GROUPS_RUN)"; exit 1; }
	rm -rf $(POWER_GROUPS_DIR) && mkdir -p $(POWER_GROUPS_DIR)
	$(call run_pnr,flow/power_groups.tcl,$(POWER_GROUPS_DIR),SIGNOFF_RUN=$(POWER_GROUPS_RUN)) \
	  || { tail -5 $(POWER_GROUPS_DIR)/power_groups.log; echo "POWER GROUPS FAIL: power session"; exit 1; }
	python3 runs/power_groups.py --run $(POWER_GROUPS_RUN) --tables $(POWER_GROUPS_DIR) \
	  > $(POWER_GROUPS_DIR)/power_groups.rpt || { cat $(POWER_GROUPS_DIR)/power_groups.rpt; exit 1; }
	cat $(POWER_GROUPS_DIR)/power_groups.rpt

# spare plan estimate at SS on the placed layout: slack at the served
# registers and the delay of a lane-wide fix on the nearest spares, for
# each group with the fix on the registers' outputs (QN) and inputs (D)
SPARE_ESTIMATE_DIR := $(BUILD)/spare_estimate
SPARE_ESTIMATE_CASES := scale:QN scale:D search:QN search:D ingress:QN ingress:D

.PHONY: spare-estimate
spare-estimate: THREADS := 2
spare-estimate:
	@test -f $(PLACE_DIR)/placed.odb || { echo "SPARE ESTIMATE FAIL: no placed layout in $(PLACE_DIR)"; exit 1; }
	rm -rf $(SPARE_ESTIMATE_DIR) && mkdir -p $(foreach case,$(SPARE_ESTIMATE_CASES),$(SPARE_ESTIMATE_DIR)/$(subst :,_,$(case)))
	@for case in $(SPARE_ESTIMATE_CASES); do \
	  group=$${case%:*}; side=$${case#*:}; \
	  $(call run_pnr,flow/spare_estimate.tcl,$(SPARE_ESTIMATE_DIR)/$${group}_$$side,DB=$(PLACE_DIR)/placed.odb GROUP=$$group SIDE=$$side) & \
	done; wait
	@status=0; for case in $(subst :,_,$(SPARE_ESTIMATE_CASES)); do \
	  cat $(SPARE_ESTIMATE_DIR)/$$case/estimate.rpt 2>/dev/null || \
	    { echo "SPARE ESTIMATE FAIL: session $$case stopped, see $(SPARE_ESTIMATE_DIR)/$$case"; status=1; }; \
	done; exit $$status

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(EQUIV_DIR) $(EARLY_DIR) \
	  $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) $(SIGNOFF_DIR) $(VIEWS_DIR)

# setup paths at SS on the final layout, for the endpoints listed one a line
# in PATHS_ENDPOINTS: clocks, cells with their Vt and place, and wires
PATHS_DIR := $(BUILD)/paths
PATHS_DB ?= $(FINAL_DIR)/final.odb
PATHS_SPEF ?= $(FINAL_DIR)/mimo_dec.spef

.PHONY: setup-paths
setup-paths: THREADS := 4
setup-paths:
	@test -f "$(PATHS_ENDPOINTS)" || { echo "SETUP PATHS FAIL: PATHS_ENDPOINTS names no file"; exit 1; }
	rm -rf $(PATHS_DIR) && mkdir -p $(PATHS_DIR)
	$(call run_pnr,flow/path_report.tcl,$(PATHS_DIR),DB=$(PATHS_DB) SPEF=$(PATHS_SPEF) ENDPOINTS=$(realpath $(PATHS_ENDPOINTS))) \
	  || { tail -5 $(PATHS_DIR)/path_report.log; echo "SETUP PATHS FAIL: timing session"; exit 1; }
	grep '^endpoint' $(PATHS_DIR)/paths.rpt

# ---------------------------------------------------------------------------
# Metal-only ECO routing
# ---------------------------------------------------------------------------
# eco-route routes the nets listed in ECO_CHANGED_NETS (one a line) on the
# patched layout ECO_PATCHED_DEF with every other wire held, splices their
# wiring into a copy of the patched DEF (ECO_ROUTED_DEF), checks that copy
# with the router's rule check, the antenna check and a count of unrouted
# nets, and compares it with ECO_BASE_DEF. Any failed step stops the target.
ECO_ROUTE_DIR ?= $(BUILD)/eco_route
ECO_BASE_DEF ?= $(FINAL_DIR)/final.def
ECO_ROUTED_DEF ?= $(ECO_ROUTE_DIR)/routed.def
ECO_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO_WIRES_CHECK = python3 flow/check_eco_wires.py --base $(ECO_BASE_DEF) --lef $(ECO_TECH_LEF) \
  --changed-nets $(ECO_CHANGED_NETS)

.PHONY: eco-route eco-trial eco-wires-probe eco-route-check-probe eco-route-probe
eco-route: THREADS := 4
eco-route:
	@test -f "$(ECO_PATCHED_DEF)" && test -f "$(ECO_CHANGED_NETS)" && test -f "$(ECO_BASE_DEF)" || \
	  { echo "ECO ROUTE FAIL: set ECO_PATCHED_DEF, ECO_CHANGED_NETS and ECO_BASE_DEF to existing files"; exit 1; }
	rm -rf $(ECO_ROUTE_DIR)/scratch $(ECO_ROUTE_DIR)/check && mkdir -p $(ECO_ROUTE_DIR)/scratch $(ECO_ROUTE_DIR)/check
	$(call run_pnr,flow/eco_route.tcl,$(ECO_ROUTE_DIR)/scratch,PATCHED_DEF=$(ECO_PATCHED_DEF) CHANGED_NETS=$(ECO_CHANGED_NETS)) \
	  || { tail -3 $(ECO_ROUTE_DIR)/scratch/eco_route.log; echo "ECO ROUTE FAIL: scratch route"; exit 1; }
	cat $(ECO_ROUTE_DIR)/scratch/summary.rpt
	python3 flow/eco_splice.py --patched $(ECO_PATCHED_DEF) --scratch $(ECO_ROUTE_DIR)/scratch/scratch.def \
	  --nets $(ECO_CHANGED_NETS) --out $(ECO_ROUTED_DEF)
	$(call run_pnr,flow/eco_route_check.tcl,$(ECO_ROUTE_DIR)/check,ROUTED_DEF=$(ECO_ROUTED_DEF)) \
	  || { cat $(ECO_ROUTE_DIR)/check/summary.rpt; echo "ECO ROUTE FAIL: routed layout check"; exit 1; }
	cat $(ECO_ROUTE_DIR)/check/summary.rpt
	$(ECO_WIRES_CHECK) --eco $(ECO_ROUTED_DEF) --list $(ECO_ROUTE_DIR)/wires_changed.txt > $(ECO_ROUTE_DIR)/eco_wires.rpt \
	  || { cat $(ECO_ROUTE_DIR)/eco_wires.rpt; exit 1; }
	cat $(ECO_ROUTE_DIR)/eco_wires.rpt

# trial on a layout without spare cells: the wiring of the D-pin nets of
# the 256 northernmost u_scale registers and of their drivers' input nets
# is dropped, and eco-route routes them again
ECO_TRIAL_DIR := $(BUILD)/eco_trial

eco-trial:
	mkdir -p $(ECO_TRIAL_DIR)
	python3 runs/eco_standin.py --def $(ECO_BASE_DEF) --registers 'u_scale.*' --count 256 \
	  --out-def $(ECO_TRIAL_DIR)/patched.def --out-nets $(ECO_TRIAL_DIR)/changed_nets.txt
	$(MAKE) --no-print-directory eco-route ECO_ROUTE_DIR=$(ECO_TRIAL_DIR) ECO_BASE_DEF=$(ECO_BASE_DEF) \
	  ECO_PATCHED_DEF=$(ECO_TRIAL_DIR)/patched.def ECO_CHANGED_NETS=$(ECO_TRIAL_DIR)/changed_nets.txt

# probes of the wiring check on the trial's result: one clock segment moved
# two tracks, and one logic cell moved one site, must each fail for that
# reason alone
ECO_PROBE_DIR := $(ECO_TRIAL_DIR)/probe

eco-wires-probe: ECO_CHANGED_NETS := $(ECO_TRIAL_DIR)/changed_nets.txt
eco-wires-probe:
	@test -f $(ECO_TRIAL_DIR)/routed.def || { echo "probe: run make eco-trial first"; exit 1; }
	mkdir -p $(ECO_PROBE_DIR)
	@net=$$(python3 tests/eco/plant_fault.py --def $(ECO_TRIAL_DIR)/routed.def --fault clock-segment \
	  --out $(ECO_PROBE_DIR)/clock_segment.def) || exit 1; \
	! $(ECO_WIRES_CHECK) --eco $(ECO_PROBE_DIR)/clock_segment.def > $(ECO_PROBE_DIR)/clock_segment.rpt || \
	  { echo "probe: the check passed a moved segment of clock net $$net"; exit 1; }; \
	grep -qx "fault: clock wiring changed on 1 nets, such as $$net" $(ECO_PROBE_DIR)/clock_segment.rpt && \
	  test -z "$$(grep '^fault:' $(ECO_PROBE_DIR)/clock_segment.rpt | grep -v "such as $$net$$")" || \
	  { cat $(ECO_PROBE_DIR)/clock_segment.rpt; echo "probe: clock net $$net was not the fault"; exit 1; }; \
	echo "probe caught: moved segment of clock net $$net"
	@cell=$$(python3 tests/eco/plant_fault.py --def $(ECO_TRIAL_DIR)/routed.def --fault cell-move \
	  --out $(ECO_PROBE_DIR)/cell_move.def) || exit 1; \
	! $(ECO_WIRES_CHECK) --eco $(ECO_PROBE_DIR)/cell_move.def > $(ECO_PROBE_DIR)/cell_move.rpt || \
	  { echo "probe: the check passed moved cell $$cell"; exit 1; }; \
	test "$$(grep '^fault:' $(ECO_PROBE_DIR)/cell_move.rpt)" = "fault: 1 cells moved, such as $$cell" || \
	  { cat $(ECO_PROBE_DIR)/cell_move.rpt; echo "probe: moved cell $$cell was not the fault"; exit 1; }; \
	echo "probe caught: moved cell $$cell"

# probe of the routed layout check: the trial's patched DEF, whose changed
# nets have no wiring, must fail on unrouted nets
eco-route-check-probe: THREADS := 4
eco-route-check-probe:
	@test -f $(ECO_TRIAL_DIR)/patched.def || { echo "probe: run make eco-trial first"; exit 1; }
	rm -rf $(ECO_PROBE_DIR)/check && mkdir -p $(ECO_PROBE_DIR)/check
	! $(call run_pnr,flow/eco_route_check.tcl,$(ECO_PROBE_DIR)/check,ROUTED_DEF=$(ECO_TRIAL_DIR)/patched.def)
	@expected=$$(wc -l < $(ECO_TRIAL_DIR)/changed_nets.txt); \
	grep -q "^unrouted nets: $$expected " $(ECO_PROBE_DIR)/check/summary.rpt && \
	  grep -qx 'ECO ROUTE CHECK FAIL' $(ECO_PROBE_DIR)/check/summary.rpt || \
	  { cat $(ECO_PROBE_DIR)/check/summary.rpt; echo "probe: the check did not fail on $$expected unrouted nets"; exit 1; }; \
	echo "probe caught: $$expected unrouted nets"

# probe of the route stage: the trial's patch with the driver of its first
# changed net covered by ground metal on M2 must stop the stage on that
# driver's pin, which has no access
eco-route-probe:
	@test -f $(ECO_TRIAL_DIR)/patched.def || { echo "probe: run make eco-trial first"; exit 1; }
	mkdir -p $(ECO_PROBE_DIR)/route
	@pin=$$(python3 tests/eco/plant_fault.py --def $(ECO_TRIAL_DIR)/patched.def --fault pin-cover \
	  --nets $(ECO_TRIAL_DIR)/changed_nets.txt --out $(ECO_PROBE_DIR)/route/patched.def) || exit 1; \
	! $(MAKE) --no-print-directory eco-route ECO_ROUTE_DIR=$(ECO_PROBE_DIR)/route ECO_BASE_DEF=$(ECO_BASE_DEF) \
	  ECO_PATCHED_DEF=$(ECO_PROBE_DIR)/route/patched.def ECO_CHANGED_NETS=$(ECO_TRIAL_DIR)/changed_nets.txt \
	  > $(ECO_PROBE_DIR)/route/make.log 2>&1 || { echo "probe: the stage passed with $$pin covered"; exit 1; }; \
	grep -q "No access point for $$pin " $(ECO_PROBE_DIR)/route/scratch/eco_route.log && \
	  test ! -f $(ECO_PROBE_DIR)/route/routed.def || \
	  { tail -3 $(ECO_PROBE_DIR)/route/make.log; echo "probe: the stage did not stop on $$pin"; exit 1; }; \
	echo "probe caught: no access to $$pin"

# pictures of this level's routed layout and of release 1.3's 1g0 base at
# one scale, for the README (PICTURE_BASE_DEF names the base's final DEF)
PICTURE_RESOLUTION := 0.25
PICTURE_BASE_DEF ?= build/final/final.def

.PHONY: pictures
pictures:
	@test -f $(FINAL_DIR)/final.def && test -f $(PICTURE_BASE_DEF) || \
	  { echo "pictures: $(FINAL_DIR)/final.def or $(PICTURE_BASE_DEF) not found"; exit 1; }
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DIR)/final.def IMAGE=$(FINAL_DIR)/scaled.png WIRES=1 RESOLUTION=$(PICTURE_RESOLUTION) \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit flow/image.tcl > $(FINAL_DIR)/scaled_image.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(PICTURE_BASE_DEF) IMAGE=$(FINAL_DIR)/scaled_base.png WIRES=1 RESOLUTION=$(PICTURE_RESOLUTION) \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit flow/image.tcl > $(FINAL_DIR)/scaled_base_image.log 2>&1
	identify $(FINAL_DIR)/scaled.png $(FINAL_DIR)/scaled_base.png

# ---------------------------------------------------------------------------
# Sampled DRC over further seeds
# ---------------------------------------------------------------------------
# Sign-off's drc item checks a fifth of the die's 10 um windows, drawn anew
# by each --seed. drc-draws runs the item alone for every seed in SEEDS,
# DRC_JOBS runs at a time with DRC_CORES cores each, into
# DRC_DRAWS_OUT<seed>, and then counts the windows drawn by the runs of
# DRC_DRAWS_READ against DRC_COVERAGE percent of the die, in drc_draws.rpt
# beside the runs. Seed 0 is the command's default draw. Add the seeds of
# earlier runs to DRC_DRAWS_READ to count them without running them again.
SEEDS ?=
DRC_JOBS ?= 2
DRC_CORES ?= 2
DRC_COVERAGE ?= 95
DRC_DRAWS_OUT ?= $(SIGNOFF_DIR)/drc_seed_
DRC_DRAWS_READ ?= $(SEEDS)
DRC_DRAWS_REPORT = $(dir $(DRC_DRAWS_OUT))drc_draws.rpt
DRC_DRAWS = $(PYTHON_EXE) runs/drc_draws.py --def $(FINAL_DIR)/final.def

.PHONY: drc-draws drc-draws-probe
drc-draws:
	@test -n "$(strip $(DRC_DRAWS_READ))" || { echo "DRC DRAWS FAIL: set SEEDS"; exit 1; }
	@test -f $(FINAL_DIR)/mimo_dec.gds && test -f $(FINAL_DIR)/final.def || \
	  { echo "DRC DRAWS FAIL: no final DEF and GDS in $(FINAL_DIR)"; exit 1; }
	@mkdir -p $(dir $(DRC_DRAWS_OUT)); status=0; \
	printf '%s\n' $(SEEDS) | xargs -r -P $(DRC_JOBS) -I SEED sh -c \
	  'signoff run $(SIGNOFF_CONFIG) --only drc --seed SEED -j $(DRC_CORES) --out $(DRC_DRAWS_OUT)SEED \
	     > $(DRC_DRAWS_OUT)SEED.log 2>&1; echo "seed SEED: $$(tail -n 1 $(DRC_DRAWS_OUT)SEED.log)"' || status=1; \
	$(DRC_DRAWS) --goal $(DRC_COVERAGE) $(foreach seed,$(DRC_DRAWS_READ),$(seed)=$(DRC_DRAWS_OUT)$(seed)) \
	  > $(DRC_DRAWS_REPORT) || status=1; \
	cat $(DRC_DRAWS_REPORT); exit $$status

# probe: bad copies of the first run read (report removed, folder missing,
# a marker line garbled, and the drc item failed on a planted marker) must
# each fail the count
drc-draws-probe:
	@test -n "$(strip $(DRC_DRAWS_READ))" || { echo "probe: set SEEDS to a seed that has a run"; exit 1; }
	$(DRC_DRAWS) --probe $(dir $(DRC_DRAWS_OUT))drc_draws_probe \
	  $(firstword $(DRC_DRAWS_READ))=$(DRC_DRAWS_OUT)$(firstword $(DRC_DRAWS_READ))
