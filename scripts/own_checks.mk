# GRID CURRENT DENSITY AND TRUNK COUPLING
# Both read the sign-off run in $(SIGNOFF_OUT): the grid currents of its IR-drop check, its layout
# and its extracted parasitics. Each report goes to $(OWN_REPORTS).
OWN_REPORTS ?= build/reports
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
