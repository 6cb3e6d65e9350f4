# SIMULATOR FOR THE TESTBENCH
# scripts/bench.sh asks for this command line and appends the file list, top and plusargs.
BENCH_SIM_THREADS := 4
BENCH_SIM := poppy sim --threads $(BENCH_SIM_THREADS) --timescale 1ns/1ps +define+FUNCTIONAL

.PHONY: bench-sim-command
bench-sim-command:
	@echo $(BENCH_SIM)
