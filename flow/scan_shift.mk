# SCAN SHIFT SIMULATION
# Every chain of the final netlist shifted at 40 ns in scan mode, against the chain lengths traced
# in the same netlist. SCAN_NETLIST picks another netlist, such as the placed one.
SCAN_NETLIST ?= $(FINAL).v
SIGNOFF_STEPS += scan-shift

.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST)
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_OUT=$(BUILD)/scan scripts/scan_shift.sh
