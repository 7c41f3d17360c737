SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := citadelle_ldpc
BUILD := build
LAYOUT_DIR ?= $(BUILD)/layout
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export OMP_NUM_THREADS := $(THREADS)

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: all synth equiv constraints place bench early check clean model-check function-signoff ci signoff release FORCE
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
# call, and a missing input fails it.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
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
CONSTRAINT_MODES := func shift flow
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
$(CONSTRAINT_DIR)/%.sha256: constraints/%.sdc constraints/common.sdc constraints/ports.sdc $(SYNTH_NETLIST) FORCE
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

# Constraints and taps of the placed layout, judged before routing.
PLACED_DEF ?= $(LAYOUT_DIR)/09_detail_place/$(TOP).def
early: layout-place
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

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
# Function checks with coverage and mutants, the flow through placement with its constraint, macro and supply
# checks, equivalence of the placed netlist, the early sign-off and the floorplan check.
ci:
	$(MAKE) model-check
	$(MAKE) function-signoff
	$(MAKE) synth constraints
	$(MAKE) place
	$(MAKE) check
	$(MAKE) equiv
	$(MAKE) early

# FULL SIGN-OFF
# Rebuilds every result from the sources, runs the sign-off command on the final layout and then
# the project's own checks on the final netlist, DEF and GDS. Each own check runs even when an
# earlier one fails, and the target fails if any of them did.
FINAL_DIR := $(LAYOUT_DIR)/final
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) synth constraints
	$(MAKE) layout-gds layout-views clock-report check-floorplan
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP) | tee $(BUILD)/signoff/$(TOP).log || true
	failed=0; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v || failed=1; \
	$(MAKE) reset-x RESET_X_NETLIST= || failed=1; \
	$(MAKE) reset-x RESET_X_NETLIST=$(FINAL_DIR)/$(TOP).v || failed=1; \
	$(MAKE) check-slvt SLVT_INPUT=$(FINAL_DIR)/$(TOP).def || failed=1; \
	$(MAKE) check-withdrawn || failed=1; \
	$(MAKE) check-abstract || failed=1; \
	tail -1 $(BUILD)/signoff/$(TOP).log; \
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$(TOP).log || failed=1; \
	exit $$failed

# RELEASE
# The full sign-off with the release bars, under which nothing may be open.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# build/ may be a link to a cache folder: its contents go, the link stays.
clean:
	rm -rf $(BUILD)/*
