# LATE SHOT COUNT
# SHOT_COUNT written over 2^20 cycles into a shot, in Verilator and the simulator. The run is
# kept out of the design JSON's bench list because its length would take the sign-off
# command's bench past its time limit at four lanes.
LATE_SHOT_COUNT_OUT := $(abspath $(BUILD))/tb_late
SIGNOFF_STEPS += late-shot-count
CI_STEPS += late-shot-count

.PHONY: late-shot-count
late-shot-count:
	BENCH_DESIGN=$(DESIGN_JSON) BENCH_OUT=$(LATE_SHOT_COUNT_OUT) BENCH_TB_ROOT=$(BENCH_TB_ROOT) \
	  scripts/bench.sh both late_shot_count
