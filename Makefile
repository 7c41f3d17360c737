SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := citadelle_ldpc
BUILD := build
THREADS := 8

# OUTLINES
# One netlist is laid out in two outlines, each a database of its own: the L (OUTLINE=l, in build/)
# and the rectangle (OUTLINE=rectangle, in build/rectangle/). The layout stages read the outline's
# settings from flow/settings.tcl, and every layout target and own check works on the outline that
# OUTLINE names. Each outline is signed off in both grades.
OUTLINE ?= l
ifeq ($(OUTLINE),l)
OUTLINE_BUILD := $(BUILD)
OUTLINE_DOC := doc
OUTLINE_CONFIGS := $(TOP) $(TOP)_1200
else ifeq ($(OUTLINE),rectangle)
OUTLINE_BUILD := $(BUILD)/rectangle
OUTLINE_DOC := doc/rectangle
OUTLINE_CONFIGS := $(TOP)_rectangle $(TOP)_rectangle_1200
else
$(error OUTLINE is l or rectangle, not $(OUTLINE))
endif
OUTLINES := l rectangle
# These follow OUTLINE alone: a sub-make for the other outline must not take them from the
# environment that the layout fragment exports.
LAYOUT_DIR := $(OUTLINE_BUILD)/layout
LAYOUT_VIEWS := $(OUTLINE_BUILD)/views
CHECKS_DIR := $(OUTLINE_BUILD)/checks
EQUIV_DIR := $(OUTLINE_BUILD)/equiv
LAYOUT_DOC := $(OUTLINE_DOC)
export LAYOUT_OUTLINE := $(OUTLINE)
FLOW_HOME ?= /opt/orfs/flow
export OMP_NUM_THREADS := $(THREADS)

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: all synth equiv constraints place bench bench-fast early check clean model-check function-signoff ci outline-ci own-cases own-checks signoff release design-grade power-table gate-check cdc-probe FORCE
all: synth

# SOURCES
# design.json lists the RTL for every tool. Until it exists, the packages come first, then the rest.
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif

# CONTENT STAMPS
# A stamp is rewritten only when the contents of its prerequisites, or the words given, change, so
# that a stage whose inputs were touched but not edited is not redone. Every stamp rule runs on each
# call, and a missing input fails it. Each call writes its own temporary file, so that the two
# outlines' makes, which run side by side and both renew the synthesis stamp, do not race.
define content_stamp
	@mkdir -p $(@D)
	@next=$@.next.$$$$; { echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } > $$next; \
	    if cmp -s $$next $@; then rm -f $$next; else mv -f $$next $@; fi
endef

# STAGES
include $(wildcard tools/*.mk)
-include flow/layout.mk
-include tb/bench.mk

# CONSTRAINT CHECK
# The constraints of every mode must read in OpenSTA on the synthesized netlist without a warning
# and leave nothing unconstrained. The kit's clock gate loses its rising arc while SE is held at 1,
# which would leave the gated flops of shift mode unclocked, so the check reads copies of the
# sequential Liberty with that arc's condition taken off, as the sign-off timer does.
CONSTRAINT_DIR := $(BUILD)/synth/constraints
CONSTRAINT_MODES := func shift flow func_1200 shift_1200 flow_1200
CONSTRAINT_LIBERTY = $(foreach file,$(SYNTH_LIBERTY),$(if $(findstring _SEQ_,$(file)),$(CONSTRAINT_DIR)/liberty/$(notdir $(file)),$(file)))

define constraint_check_script
foreach library $$::env(CHECK_LIBERTY) { read_liberty $$library }
read_verilog $$::env(CHECK_NETLIST)
link_design $(TOP)
puts "CONSTRAINTS FOLLOW"
read_sdc $$::env(CHECK_SDC)
check_setup -verbose
report_checks -path_delay min_max -group_path_count 3 -format end
report_worst_slack -max
report_worst_slack -min
endef
export constraint_check_script

$(CONSTRAINT_DIR)/liberty/%.lib: $(ASAP7_LIBRARY_DIR)/%.lib
	mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

.PRECIOUS: $(CONSTRAINT_DIR)/%.sha256 $(CONSTRAINT_DIR)/liberty/%.lib
$(CONSTRAINT_DIR)/%.sha256: constraints/%.sdc $(wildcard constraints/*.sdc) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(shell sta -version) $(CONSTRAINT_LIBERTY))

$(CONSTRAINT_DIR)/%.log: $(CONSTRAINT_DIR)/%.sha256 $(filter $(CONSTRAINT_DIR)/%,$(CONSTRAINT_LIBERTY))
	printf '%s\n' "$$constraint_check_script" > $(CONSTRAINT_DIR)/check.tcl
	CHECK_LIBERTY="$(CONSTRAINT_LIBERTY)" CHECK_NETLIST=$(SYNTH_NETLIST) CHECK_SDC=constraints/$*.sdc \
	    sta -no_init -exit $(CONSTRAINT_DIR)/check.tcl > $@.part 2>&1
	sed -n '/^CONSTRAINTS FOLLOW/,$$p' $@.part | grep -i -E 'warning|error' && exit 1; \
	    grep -E '^worst slack' $@.part; mv $@.part $@

constraints: $(foreach mode,$(CONSTRAINT_MODES),$(CONSTRAINT_DIR)/$(mode).log)

place: layout-place

check: check-floorplan check-floorplan-bad

# GRADES
# Each outline's database is signed off twice: as the base grade (clk at 0.940 ns) and as the fast
# grade (_1200, clk at 0.833 ns). The fast grade's design file is design.json with the fast clock,
# so that its bench runs at 0.833 ns; sign-off holds the committed copy equal to this one.
SIGNOFF_CONFIGS := $(TOP) $(TOP)_1200 $(TOP)_rectangle $(TOP)_rectangle_1200
FAST_PERIOD_NS := 0.833

$(BUILD)/design_1200.json: design.json scripts/design_grade.py
	mkdir -p $(@D)
	python3 scripts/design_grade.py design.json $@ --period-ns $(FAST_PERIOD_NS)

design-grade: $(BUILD)/design_1200.json

# Constraints and taps of the outline's placed layout in both grades, judged before routing.
PLACED_DEF ?= $(LAYOUT_DIR)/09_detail_place/$(TOP).def
early: layout-place
	for config in $(OUTLINE_CONFIGS); do \
	    signoff run signoff/$$config.toml --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early_$$config || exit 1; \
	done

# The bench at the fast clock: the workload and both reset runs, where the ratio of the clocks
# matters. Sign-off of the fast grade runs every run at that clock.
FAST_BENCH_RUNS := workload reset_core reset_reg
bench-fast:
	$(MAKE) $(addprefix bench-,$(FAST_BENCH_RUNS)) BENCH_PERIOD_NS=$(FAST_PERIOD_NS) BENCH_DIR=$(BUILD)/bench_fast

# The testbench's make fragment defines one target for each run of the bench.
BENCH_TARGETS ?= $(addprefix bench-,$(BENCH_RUNS))
bench: $(BENCH_TARGETS)
	$(if $(strip $(BENCH_TARGETS)),,$(error no bench run is defined: tb/bench.mk lists them))

# MODEL
# The code table must pass the schedule check, and the deliberately broken copies must fail it, the
# second for a read that comes before the layer two back writes the column.
model-check:
	python3 model/construct_code.py --check rtl/citadelle_code_pkg.sv
	if python3 model/construct_code.py --check tests/cases/bad_code_pkg.sv > $(BUILD)/bad_code_pkg.log 2>&1; \
	    then echo "the broken code table passed the schedule check"; exit 1; fi
	if python3 model/construct_code.py --check tests/cases/bad_code_two_back_pkg.sv > $(BUILD)/bad_code_two_back_pkg.log 2>&1; \
	    then echo "the code table with a two-back hazard passed the schedule check"; exit 1; fi
	grep -q 'FAIL hazard: layer 0 slot 0 reads column 69 before layer 6 writes it' $(BUILD)/bad_code_two_back_pkg.log || \
	    { echo "the two-back hazard is missing from $(BUILD)/bad_code_two_back_pkg.log"; exit 1; }
	python3 model/citadelle_model.py --selftest
	python3 model/gen_vectors.py --check tests/cases

# SIGN-OFF GROUPS FOR EVERY LANDING
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function-signoff:
	signoff run signoff/$(TOP).toml --only $(SIGNOFF_FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/function

# CONTINUOUS INTEGRATION
# Function checks with coverage and mutants, the bench's workload and reset runs at the fast clock,
# the clock-gate activity check, the crossing probe and the own cases of the spare check and the
# mask list, once. Then synthesis at the fast grade's constraints with the constraint check, and
# both outlines side by side through placement at CI_THREADS threads each, each with its floorplan
# check (and the planted faults that it must refuse), the spare check on the placed database,
# equivalence of the placed netlist with the RTL and the early sign-off of its two grades. Last, the
# hand-off tables of all four configurations and the fast grade's design file against their sources.
CI_THREADS := 4
ci:
	$(MAKE) model-check
	$(MAKE) function-signoff
	$(MAKE) bench-fast
	$(MAKE) gate-check
	$(MAKE) cdc-probe
	$(MAKE) own-cases
	$(MAKE) synth constraints layout-platform design-grade
	mkdir -p $(BUILD)/ci
	pids=""; \
	for outline in $(OUTLINES); do \
	    $(MAKE) OUTLINE=$$outline THREADS=$(CI_THREADS) PNR_THREADS=$(CI_THREADS) outline-ci \
	        > $(BUILD)/ci/$$outline.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for outline in $(OUTLINES); do echo "=== outline $$outline"; cat $(BUILD)/ci/$$outline.log; done; exit $$failed
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml --only rebuilt --out $(BUILD)/signoff/rebuilt_$$config || exit 1; \
	done

# One outline's part of CI, after synthesis.
outline-ci:
	$(MAKE) place
	$(MAKE) check
	$(MAKE) check-spares SPARES_DEF=$(PLACED_DEF)
	$(MAKE) equiv
	$(MAKE) early

# CROSSING PROBE
# tb/cdc_probe.sv drives the crossing unit and its reset synchronisers at random against the
# interface's rules for resets and the register port, twelve seeds in each grade with status beats
# dense and sparse. Each deliberate fault in tests/cases/faults/cdc_*.patch must fail it.
cdc-probe:
	bash scripts/cdc_probe.sh $(BUILD)/cdc_probe

# OWN CASES
# The cases of the checks that a later metal-only change reuses (the spare check, with its table of
# used spares, and the mask list) and of the abstract check. Each must pass its good cases and
# refuse its bad ones.
own-cases:
	sh tests/cases/spares/run.sh
	sh tests/cases/mask_list/run.sh
	sh tests/cases/abstract/run.sh

# FULL SIGN-OFF
# Rebuilds every result from the sources: one synthesis, the L's database and the rectangle's, and
# both grades of each. The configurations run one after another, because two side by side took all
# 47 GB of the machine and one was stopped for memory. The project's own checks then run on each
# outline's netlist, DEF, views and GDS, which serve both its grades. Each own check runs even when an
# earlier one fails, and the target fails if any of them did.
FINAL_DIR := $(LAYOUT_DIR)/final
SIGNOFF_FLAGS ?=

define signoff_grades
	mkdir -p $(BUILD)/signoff
	for config in $(1); do \
	    signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$config \
	        | tee $(BUILD)/signoff/$$config.log || true; \
	done
endef

signoff:
	$(MAKE) synth constraints layout-platform $(BUILD)/design_1200.json
	for outline in $(OUTLINES); do \
	    $(MAKE) OUTLINE=$$outline layout-gds layout-views clock-report check-floorplan || exit 1; \
	done
	$(call signoff_grades,$(SIGNOFF_CONFIGS))
	failed=0; \
	$(MAKE) own-cases || failed=1; \
	$(MAKE) cdc-probe || failed=1; \
	$(MAKE) reset-x RESET_X_NETLIST= || failed=1; \
	for outline in $(OUTLINES); do $(MAKE) OUTLINE=$$outline own-checks || failed=1; done; \
	for config in $(SIGNOFF_CONFIGS); do \
	    echo "$$config: $$(tail -1 $(BUILD)/signoff/$$config.log)"; \
	    grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$$config.log || failed=1; \
	done; \
	exit $$failed

# The own checks on one outline's final database: scan shift through every chain, four-state reset
# on the final netlist, SLVT share, withdrawn shape, abstract against DEF and pin order, and spares.
own-checks:
	failed=0; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v || failed=1; \
	$(MAKE) reset-x RESET_X_NETLIST=$(FINAL_DIR)/$(TOP).v || failed=1; \
	$(MAKE) check-slvt SLVT_INPUT=$(FINAL_DIR)/$(TOP).def || failed=1; \
	$(MAKE) check-withdrawn || failed=1; \
	$(MAKE) check-abstract || failed=1; \
	$(MAKE) check-spares || failed=1; \
	echo "own checks of the outline $(OUTLINE): $$([ $$failed = 0 ] && echo PASS || echo FAIL)"; \
	exit $$failed

# CLOCK-GATE ACTIVITY
# The workload with a check bound into every lane group and SRAM wrapper, which fails on a gated
# clock edge without its load condition. Such a fault changes only power, so the bench alone cannot
# see it. The check must also fail on a copy of the RTL whose record gates are always on.
GATE_CHECK_DIR := $(BUILD)/gate_check
GATE_CHECK_RUN := +test=workload +period_ns=$(BENCH_PERIOD_NS)
gate-check:
	rm -rf $(GATE_CHECK_DIR)
	mkdir -p $(GATE_CHECK_DIR)/fault
	cp -r rtl $(GATE_CHECK_DIR)/fault/rtl
	patch -s -p1 -d $(GATE_CHECK_DIR)/fault < tests/cases/faults/record_gate_stuck.patch
	for variant in design fault; do \
	    rtl_files="$(BENCH_RTL)"; \
	    if [ $$variant = fault ]; then rtl_files=$$(printf '$(GATE_CHECK_DIR)/fault/%s ' $(BENCH_RTL)); fi; \
	    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	        --top-module $(BENCH_TOP) -j 4 --Mdir $(GATE_CHECK_DIR)/$$variant -o bench \
	        $$rtl_files $(BENCH_MODELS) $(BENCH_FILES) tb/gate_activity.sv > $(GATE_CHECK_DIR)/$$variant.build.log 2>&1 \
	        || { grep -m 5 '%Error' $(GATE_CHECK_DIR)/$$variant.build.log; exit 1; }; \
	    $(GATE_CHECK_DIR)/$$variant/bench $(GATE_CHECK_RUN) > $(GATE_CHECK_DIR)/$$variant.log 2>&1; \
	    echo $$? > $(GATE_CHECK_DIR)/$$variant.status; \
	done
	if [ $$(cat $(GATE_CHECK_DIR)/design.status) != 0 ] || ! grep -q '^BENCH PASS$$' $(GATE_CHECK_DIR)/design.log \
	    || grep -q 'GATE CHECK FAIL' $(GATE_CHECK_DIR)/design.log; then \
	    grep -m 3 -E 'GATE CHECK FAIL|BENCH FAIL|ERROR' $(GATE_CHECK_DIR)/design.log; echo "GATE CHECK FAIL"; exit 1; fi
	for kind in lane sram; do \
	    edges=$$(awk -v kind=$$kind '$$1 == "GATE" && $$4 == kind { sum += $$5; count++ } END { print count + 0, sum + 0 }' $(GATE_CHECK_DIR)/design.log); \
	    echo "$$kind gates checked, gated edges: $$edges"; \
	    case "$$edges" in 0\ *|*\ 0) echo "GATE CHECK FAIL: no $$kind gate was checked"; exit 1;; esac; \
	done
	if ! grep -q 'GATE CHECK FAIL: .*record_gate\|GATE CHECK FAIL: .*record clock' $(GATE_CHECK_DIR)/fault.log; then \
	    echo "the always-on record gates passed the gate check"; exit 1; fi
	echo "GATE CHECK PASS (and the always-on record gates fail it)"

# POWER BY UNIT
# Each grade's sign-off power summed by unit from its per-instance table, with the specification's
# fixed SRAM figure on a line of its own. POWER_BEFORE names a folder that holds the sign-off
# folders of an earlier run, to print before and after.
POWER_MACRO_MW := $(TOP):3.0 $(TOP)_1200:3.4 $(TOP)_rectangle:3.0 $(TOP)_rectangle_1200:3.4
POWER_BEFORE ?=
power-table:
	sh tests/cases/power_table/run.sh
	for entry in $(POWER_MACRO_MW); do \
	    config=$${entry%%:*}; \
	    python3 scripts/power_table.py --macro-mw $${entry##*:} $(if $(POWER_BEFORE),$(POWER_BEFORE)/$$config) \
	        $(BUILD)/signoff/$$config --tsv $(BUILD)/signoff/$$config.power.tsv || exit 1; \
	done

# RELEASE
# The full sign-off of both outlines in both grades with the release bars, under which nothing may
# be open.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# build/ may be a link to a cache folder: its contents go, the link stays.
clean:
	rm -rf $(BUILD)/*
