# GRID CURRENT DENSITY AND TRUNK COUPLING
# Both read the sign-off run in $(SIGNOFF_OUT): the grid currents of its IR-drop check, its layout
# and its extracted parasitics. Each report goes to $(OWN_REPORTS).
OWN_REPORTS ?= $(BUILD)/reports
SIGNOFF_STEPS += current-density trunk-coupling

.PHONY: current-density trunk-coupling
current-density:
	@mkdir -p $(OWN_REPORTS)
	@scripts/current_density.py $(SIGNOFF_OUT) --tech-lef $(TECH_LEF) \
	  --cell-lef $(STDCELL_LEF) --cell-lef $(SRAM_LEF) --net VDD --net VSS \
	  > $(OWN_REPORTS)/current_density.txt 2>&1; \
	status=$$?; cat $(OWN_REPORTS)/current_density.txt; exit $$status

# The full table stays in the report; the log gets the nets over the limit and the verdict.
trunk-coupling:
	@mkdir -p $(OWN_REPORTS)
	@scripts/trunk_coupling.py $(SIGNOFF_OUT) --lef $(STDCELL_LEF) --lef $(SRAM_LEF) \
	  --clock core_clk --clock apb_pclk --tree core_reset --tree scan_enable \
	  > $(OWN_REPORTS)/trunk_coupling.txt 2>&1; \
	status=$$?; grep -E '^(clock|tree) [a-z_]+:| over$$|^corner .*: |^note|^trunk coupling' \
	  $(OWN_REPORTS)/trunk_coupling.txt; \
	echo "trunk coupling: every net in $(OWN_REPORTS)/trunk_coupling.txt"; exit $$status

# TRUNK GLITCH
# An analysis on its own, outside the sign-off steps. It reads the router's extraction in
# $(BUILD) beside the sign-off run's, and times the aggressors with the platform's cell Liberty,
# the copy that sign-off reads.
GLITCH_STDCELL_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
GLITCH_STA := sta -no_init -no_splash -exit -threads 1

.PHONY: trunk-glitch
trunk-glitch:
	@mkdir -p $(OWN_REPORTS)/trunk_glitch
	@scripts/trunk_glitch.py $(SIGNOFF_OUT) --lef $(STDCELL_LEF) --lef $(SRAM_LEF) \
	  --clock core_clk --clock apb_pclk --tree core_reset --tree scan_enable \
	  --router-spef $(FINAL).spef --netlist $(FINAL).v --sdc constraints/$(DESIGN)_func.sdc \
	  --corner slow_1p08V_125C --corner fast_1p32V_m40C \
	  --lib slow_1p08V_125C=$(GLITCH_STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib slow_1p08V_125C=$(SRAM_SLOW_LIB) \
	  --lib fast_1p32V_m40C=$(GLITCH_STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	  --lib fast_1p32V_m40C=$(SRAM_FAST_LIB) \
	  --sta "$(GLITCH_STA)" --jobs 4 --work $(OWN_REPORTS)/trunk_glitch \
	  > $(OWN_REPORTS)/trunk_glitch.txt 2>&1; \
	status=$$?; grep -E '^(clock|tree|corner) [A-Za-z_0-9]+:|^(router|sign-off) [A-Za-z_0-9]+ (clock|tree) |^note|^trunk glitch' \
	  $(OWN_REPORTS)/trunk_glitch.txt; \
	echo "trunk glitch: every net in $(OWN_REPORTS)/trunk_glitch.txt"; exit $$status

# POWER BY UNIT AND REGISTER GROUP
# An analysis on its own, outside the sign-off steps. It reads the power and activity of the
# sign-off run in $(POWER_RUN) with the routed netlist and DEF. Pointing these three at a saved
# run measures that one.
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_NETLIST ?= $(FINAL).v
POWER_DEF ?= $(FINAL_DEF)
POWER_LABEL ?= $(VARIANT)
POWER_RST ?= $(OWN_REPORTS)/power_groups.rst

# The power target of release 1.3, a fifth below the released figure
POWER_CUT := 0.20

.PHONY: power-groups
power-groups:
	@mkdir -p $(OWN_REPORTS) $(dir $(POWER_RST))
	@scripts/power_groups.py --instances $(POWER_RUN)/power/instances.tsv \
	  --activity $(POWER_RUN)/activity/activity.tcl --report $(POWER_RUN)/report.json \
	  --netlist $(POWER_NETLIST) --def $(POWER_DEF) --clock core_clk --clock apb_pclk \
	  --cut $(POWER_CUT) --banks $(DESIGN_BANKS) --label "$(POWER_LABEL)" --rst $(POWER_RST) --detail \
	  > $(OWN_REPORTS)/power_groups.txt 2>&1; \
	status=$$?; sed '/^Planned gates one by one$$/,/^$$/d' $(OWN_REPORTS)/power_groups.txt; \
	echo "power groups: every planned gate in $(OWN_REPORTS)/power_groups.txt"; exit $$status

# POWER BEFORE AND AFTER
# The same split for two sign-off runs side by side, release 1.2 in $(BEFORE_RUN) and the run in
# $(POWER_RUN). The run before is a saved one, with its routed netlist and DEF beside it.
BEFORE_NETLIST ?= $(BEFORE_RUN)/7_fill.v
BEFORE_DEF ?= $(BEFORE_RUN)/7_fill.def
BEFORE_LABEL ?= release 1.2
POWER_COMPARE ?= $(OWN_REPORTS)/power_before_after

.PHONY: power-before-after
power-before-after:
	@test -n "$(BEFORE_RUN)" || { echo "power before and after: FAIL: no BEFORE_RUN given"; exit 1; }
	@mkdir -p $(OWN_REPORTS) $(dir $(POWER_COMPARE))
	@scripts/power_groups.py --before-instances $(BEFORE_RUN)/power/instances.tsv \
	  --before-activity $(BEFORE_RUN)/activity/activity.tcl --before-report $(BEFORE_RUN)/report.json \
	  --before-netlist $(BEFORE_NETLIST) --before-def $(BEFORE_DEF) --before-label "$(BEFORE_LABEL)" \
	  --instances $(POWER_RUN)/power/instances.tsv --activity $(POWER_RUN)/activity/activity.tcl \
	  --report $(POWER_RUN)/report.json --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
	  --clock core_clk --clock apb_pclk --cut $(POWER_CUT) --banks $(DESIGN_BANKS) --label "$(POWER_LABEL)" \
	  --rst $(POWER_COMPARE).rst --text $(POWER_COMPARE).txt

# SRAM POWER FROM THE SRAM DATA
# An estimate beside the sign-off power, which books far less for the SRAMs than their read and
# write energies give at the workload's rates. It reads the sign-off run in $(POWER_RUN), and the
# energy per access from the typical Liberty of the variant's bank memory.
.PHONY: sram-energy
sram-energy:
	@scripts/sram_energy.py --activity $(POWER_RUN)/activity/activity.tcl \
	  --report $(POWER_RUN)/report.json --liberty $(SRAM_TYP_LIB) --macros $(DESIGN_BANKS) \
	  --label "$(POWER_LABEL)"

# CELLS BY UNIT
# Cells of the synthesized netlist by the units they feed, and beside them those of
# build/$(UNIT_CELLS_COMPARE) when that variant is given.
UNIT_CELLS_COMPARE ?=

.PHONY: unit-cells
unit-cells:
	@mkdir -p $(OWN_REPORTS)
	@scripts/unit_cells.py $(BUILD)/synth.v \
	  $(if $(UNIT_CELLS_COMPARE),--compare build/$(UNIT_CELLS_COMPARE)/synth.v) \
	  > $(OWN_REPORTS)/unit_cells.txt 2>&1; \
	status=$$?; cat $(OWN_REPORTS)/unit_cells.txt; exit $$status
