# FOUR-STATE BENCH RUNS
# The same runs as tb/bench.mk, in Poppy's four-state simulation.
include tb/bench.mk

SIM_DIR := build/bench/poppy
SIM_SEED := 1

.PHONY: sim-bench $(addprefix sim-bench-,$(BENCH_RUNS))

$(SIM_DIR)/files.f: design.json
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $@

sim-bench: $(addprefix sim-bench-,$(BENCH_RUNS))

$(addprefix sim-bench-,$(BENCH_RUNS)): sim-bench-%: $(SIM_DIR)/files.f
	poppy sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(SIM_SEED) --threads 4 \
	  $(call bench_plusargs,$*) +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/run.$*.log 2>&1 \
	  || { grep -m 3 -E '^ERROR|BENCH FAIL|FATAL' $(SIM_DIR)/run.$*.log; exit 1; }
	grep -q '^BENCH PASS$$' $(SIM_DIR)/run.$*.log
	@echo "$*: BENCH PASS in four states"
