SIM ?= poppy sim

# command line for scripts outside make
.PHONY: sim-command
sim-command:
	@echo $(SIM)
