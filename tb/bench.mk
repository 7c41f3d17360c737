# BENCH
# Runs are taken from design.json and named after their plusargs: +test=backpressure +seed=2 is
# backpressure-2, so that make bench-backpressure-2 repeats it. Other fragments may include this one
# before the Makefile does, so it is read once.
ifndef BENCH_PROGRAM
BENCH_DIR := build/bench
BENCH_TOP := citadelle_ldpc_tb
BENCH_PERIOD_NS := 0.94
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_MODELS := tb/fakeram_256x64.sv tb/ICGx2_ASAP7_75t_L.sv
BENCH_RUNS := $(shell python3 -c 'import json, re; print(" ".join("-".join(re.findall(r"=(\S+)", args)) for args in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PROGRAM := $(BENCH_DIR)/verilator/bench

bench_words = $(subst -, ,$(1))
bench_plusargs = +test=$(firstword $(call bench_words,$(1)))$(if $(word 2,$(call bench_words,$(1))), +seed=$(word 2,$(call bench_words,$(1))))

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module $(BENCH_TOP) -j 4 --Mdir $(BENCH_DIR)/verilator -o bench $^ > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

bench: $(addprefix bench-,$(BENCH_RUNS))

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_PROGRAM)
	$(BENCH_PROGRAM) $(call bench_plusargs,$*) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/run.$*.log 2>&1 \
	  || { grep -m 3 -E '^ERROR|BENCH FAIL' $(BENCH_DIR)/run.$*.log; exit 1; }
	grep -q '^BENCH PASS$$' $(BENCH_DIR)/run.$*.log
	@grep '^FIGURE' $(BENCH_DIR)/run.$*.log || true
	@echo "$*: BENCH PASS"

endif
