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
include eco/eco1.mk
include $(wildcard tools/*.mk)
-include flow/layout.mk
-include flow/eco1.mk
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
# Function checks with coverage and mutants, on release 1.0 and on the patched design of ECO 1, the flow through
# placement with its constraint, macro and supply checks, equivalence of the placed netlist, the early sign-off and
# the floorplan check.
ci:
	$(MAKE) model-check
	$(MAKE) function-signoff
	$(MAKE) eco1-function-signoff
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

# RELEASE 1.1: ECO 1
# Rebuilds release 1.0 and holds its synthesised netlist, final DEF and final netlist to those of
# the release 1.0 run, makes the ECO on its routed database, then runs the ECO's sign-off and the
# project's own checks on the ECO's layout and patched RTL.
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_FINAL := $(ECO1_LAYOUT)/final
ECO1_VIEWS := $(ECO1_DIR)/views
ECO1_CHAINS ?= $(ECO1_LAYOUT)/scan_chains.tsv
ECO1_SCAN_NETLIST ?= $(ECO1_FINAL)/$(TOP).v
ECO1_RESET_X_NETLIST ?= $(ECO1_FINAL)/$(TOP).v
ECO1_ABSTRACT_LEF ?= $(ECO1_VIEWS)/$(TOP).lef
ECO1_FINAL_FILES := $(addprefix $(ECO1_FINAL)/$(TOP),.odb .def .v .gds .spef .sdc)
ECO1_SIGNOFF_FLAGS ?=
ECO1_SIGNOFF := $(BUILD)/signoff/$(TOP)_eco1

.PHONY: eco1-views eco1-scan-shift eco1-reset-x eco1-check-abstract eco1-function-signoff eco1-signoff eco1-release

# The hand-off views of the ECO come from the same rules as release 1.0's, on the ECO's final
# database. The inner make must never start to rebuild that database through the release's stage
# rules, so it takes the final files as old, and the views are written afresh whenever they change.
$(ECO1_VIEWS)/SHA256SUMS: $(ECO1_FINAL_FILES) flow/abstract.tcl flow/timing_model.tcl flow/mode_sdc.tcl \
		$(LATE_SCRIPTS) $(wildcard constraints/*.sdc)
	rm -rf $(ECO1_VIEWS)
	$(MAKE) layout-views LAYOUT_DIR=$(ECO1_LAYOUT) LAYOUT_VIEWS=$(ECO1_VIEWS) $(addprefix -o ,$(ECO1_FINAL_FILES))

eco1-views: $(ECO1_VIEWS)/SHA256SUMS

# Own checks on the ECO. Like the release's, they never start the layout.
eco1-scan-shift:
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO1_SCAN_NETLIST) SCAN_CHAIN_REPORT=$(ECO1_CHAINS) SCAN_DIR=$(ECO1_DIR)/checks/scan \
	    -o $(ECO1_SCAN_NETLIST) -o $(ECO1_CHAINS)

eco1-reset-x: $(ECO1_DESIGN)
	$(MAKE) reset-x CHECKS_DESIGN=$(ECO1_DESIGN) RESET_X_NETLIST=$(ECO1_RESET_X_NETLIST) \
	    RESET_X_DIR=$(ECO1_DIR)/checks/reset_x $(if $(ECO1_RESET_X_NETLIST),-o $(ECO1_RESET_X_NETLIST))

eco1-check-abstract:
	$(MAKE) check-abstract ABSTRACT_LEF=$(ECO1_ABSTRACT_LEF) ABSTRACT_DEF=$(ECO1_FINAL)/$(TOP).def \
	    ABSTRACT_PIN_ORDER=$(LAYOUT_DIR)/03_pins/pin_order.tsv

ECO1_WITHDRAWN_FILES = $(ECO1_SYNTH_NETLIST) $(ECO1_FINAL)/$(TOP).v $(ECO1_FINAL)/$(TOP).def $(ECO1_FINAL)/$(TOP).gds \
    $(ECO1_VIEWS)/$(TOP).lef $(WITHDRAWN_LEF_LIST)

# Function checks of the patched design, for every landing.
eco1-function-signoff: eco1-src
	$(MAKE) eco1-model-check
	signoff run signoff/$(TOP)_eco1.toml --only $(SIGNOFF_FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/eco1-function

eco1-signoff:
	$(MAKE) synth constraints
	$(MAKE) layout-gds layout-views clock-report check-floorplan
	mkdir -p $(ECO1_DIR)
	sha256sum -c runs/release-1.0.sha256 | tee $(ECO1_DIR)/release-1.0.log
	$(MAKE) eco1-src eco1-model-check eco1-synth
	$(MAKE) eco1-layout eco1-gds eco1-views eco1-clock-report
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$(TOP)_eco1.toml -j $(THREADS) $(ECO1_SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF) | tee $(ECO1_SIGNOFF).log || true
	failed=0; \
	$(MAKE) eco1-scan-shift || failed=1; \
	$(MAKE) eco1-reset-x ECO1_RESET_X_NETLIST= || failed=1; \
	$(MAKE) eco1-reset-x || failed=1; \
	$(MAKE) check-slvt SLVT_INPUT=$(ECO1_FINAL)/$(TOP).def || failed=1; \
	$(MAKE) check-withdrawn WITHDRAWN_FILES="$(ECO1_WITHDRAWN_FILES)" || failed=1; \
	$(MAKE) eco1-check-abstract || failed=1; \
	tail -1 $(ECO1_SIGNOFF).log; \
	grep -q '^SIGNOFF PASS' $(ECO1_SIGNOFF).log || failed=1; \
	exit $$failed

# Release 1.1: the ECO's sign-off with the release bars.
eco1-release:
	$(MAKE) eco1-signoff ECO1_SIGNOFF_FLAGS=--release

# build/ may be a link to a cache folder: its contents go, the link stays.
clean:
	rm -rf $(BUILD)/*
