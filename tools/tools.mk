# Command lines of the synthesis, layout, simulation and equivalence tools.
# The Makefile calls these variables only; see tools/README.rst for versions.

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

# synthesis
SYNTH_EFFORT := medium
SYNTH_LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
  OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SYNTH_LIBS := $(foreach vt,RVT LVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(SYNTH_LIB_GROUPS)))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DLL* DHL*

# run_synth DIR: netlist, stages and reports of tools/synth.tcl in DIR
define run_synth
env SYNTH_DIR=$(1) THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_LIBS="$(SYNTH_LIBS)" TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  CELL_LEFS="$(SYNTH_LEFS)" RC_FILE=flow/rc.tcl DONT_USE="$(SYNTH_DONT_USE)" \
  RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
  $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1
endef

# run_pnr SCRIPT DIR ENV: a layout stage script, logged in DIR
define run_pnr
env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) STAGE_DIR=$(2) SDC_FILE=$(FUNC_SDC) $(3) \
  $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2)/$(notdir $(basename $(1))).log 2>&1
endef

# run_equiv NETLIST DIR: the netlist against a reference of the RTL
# eqcheck refuses inputs behind a symbolic link or in its own folder, so it
# runs in the real folder with copies of its inputs one folder below. The
# scan outputs, which the RTL ties low, are taken off both designs.
define run_equiv
rm -rf $(2) && mkdir -p $(2)/in
cp -r $(SYNTH_DIR)/stages $(2)/in/stages
perl -0pe 's/\n\s*scan_out,//; s/,\n\s*scan_out\)/)/; s/\boutput \[7:0\] scan_out;/wire [7:0] scan_out;/' $(1) > $(2)/in/placed.v
$(SYNTH_TOOL) ref --top mimo_dec $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1
sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))|" -e 's|@THREADS@|$(THREADS)|' \
  tools/eqcheck/mimo_dec.yaml > $(2)/mimo_dec.yaml
cd $$(realpath $(2)) && $(EQUIV_TOOL) --config mimo_dec.yaml > run.log 2>&1
endef
comma := ,
space := $(subst ,, )
