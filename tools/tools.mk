# KIT
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STDCELL_TYP_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# The bank memory is the variant's (SRAM_MACRO, set ahead of this file).
SRAM_NAME := $(or $(SRAM_MACRO),$(error SRAM_MACRO names no bank memory))
SRAM_SLOW_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
SRAM_FAST_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
SRAM_TYP_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM_NAME).lef
STDCELL_VERILOG := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_VERILOG := $(KIT)/sg13g2_sram/verilog/$(SRAM_NAME).v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# SYNTHESIS
# Top parameters for trials, as NAME=VALUE words (PEAK_LANES=2); the RTL's defaults otherwise.
SYNTH_PARAMETERS ?=
SYNTH_THREADS := 4
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_OPTS := threads $(SYNTH_THREADS) \
              lib $(STDCELL_SLOW_LIB) macro_lib $(SRAM_SLOW_LIB) \
              tech_lef $(TECH_LEF) cell_lef "$(STDCELL_LEF) $(SRAM_LEF)" \
              sdc_dir /opt/signoff
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_OPTS) top $(DESIGN) files "$(RTL)" \
            parameters "$(SYNTH_PARAMETERS)" $(if $(DESIGN_DEFINES),defines "$(DESIGN_DEFINES)") sdc $(FLOW_SDC) \
            netlist $(BUILD)/synth.v stages $(BUILD)/synth_stages reports $(BUILD)/reports

# PLACE AND ROUTE
PNR_THREADS := 4
PNR := laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# SIMULATION
SIM_THREADS := 4
SIM := poppy sim --threads $(SIM_THREADS)

# EQUIVALENCE
# The job runs in the real folder behind the build link, with its inputs one folder below,
# and scan held off: scan_en low and the scan outputs taken off both designs.
EQUIV_THREADS := 4
EQUIV_WALL_S := 2400
EQUIV := eqcheck
EQUIV_REFERENCE := $(SYNTH) ref --lib $(STDCELL_SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out
EQUIV_JOB := tools/eqcheck.yaml.in
EQUIV_PREPARE_SCRIPT := tools/equiv_netlist.tcl
EQUIV_PREPARE := tclsh $(EQUIV_PREPARE_SCRIPT)
EQUIV_DIR = $(BUILD)/equiv

define EQUIV_RUN
@rm -rf $(EQUIV_DIR)
@mkdir -p $(EQUIV_DIR)/in
@$(EQUIV_REFERENCE) --top $(DESIGN) $(addprefix -D,$(DESIGN_DEFINES)) -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
  || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }
@$(EQUIV_PREPARE) $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
@cp -r $(BUILD)/synth_stages $(EQUIV_DIR)/in/stages
@sed -e 's|@TOP@|$(DESIGN)|' -e 's|@STDCELL_LIB@|$(STDCELL_SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_SLOW_LIB)|' \
  -e 's|@WALL_S@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1 \
  || { tail -n 30 eqcheck.log; exit 1; }
@tail -n 3 $(EQUIV_DIR)/eqcheck.log
@touch $@
endef
