SIM ?= poppy sim

# command line for scripts outside make
.PHONY: sim-command
sim-command:
	@echo $(SIM)

# NETLIST SIMULATION
# The cells' functions alone, without the kit's timing paths and checks.
SIM_NETLIST_THREADS := 4
SIM_NETLIST := poppy sim --threads $(SIM_NETLIST_THREADS) -nospecify

.PHONY: sim-netlist-command
sim-netlist-command:
	@echo $(SIM_NETLIST)
