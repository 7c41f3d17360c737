# DEFAULTS
# Set by the top Makefile, and here for a run of this file alone.
TOP ?= citadelle_ldpc
BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/layout
FLOW_HOME ?= /opt/orfs/flow
ifndef PNR_RUN
include tools/pnr.mk
endif

CHECKS_DIR ?= $(BUILD)/checks
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_PLATFORM ?= $(BUILD)/platform/asap7
CHECKS_PLACED_DEF := $(LAYOUT_DIR)/09_detail_place/$(TOP).def
CHECKS_PLACED_NETLIST := $(LAYOUT_DIR)/09_detail_place/$(TOP).v
CHECKS_SYNTH_NETLIST := $(BUILD)/synth/$(TOP).synth.v
CHECKS_DESIGN ?= design.json
CHECKS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_DESIGN)"))["files"]))')
CHECKS_SIM = poppy sim --timescale 1ns/1ps --seed 1 --threads 4
CHECKS_RAM_MODEL := tb/fakeram_256x64.sv

.PHONY: check-slvt check-withdrawn scan-shift scan-shift-verilator reset-x

# CELL MODELS
# Zero-delay models of every ASAP7 cell in all three flavours, from the slow corner's Liberty, with
# empty modules for the tap, fill and decap cells of the LEF.
CHECKS_LIBERTY := $(wildcard $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach flavour,RVT LVT SLVT,\
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
CHECKS_CELL_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef)
CHECKS_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v

$(CHECKS_CELLS): scripts/cell_models.py
	$(if $(CHECKS_LIBERTY),,$(error no ASAP7 Liberty under $(FLOW_HOME)/platforms/asap7/lib/NLDM))
	mkdir -p $(@D)
	python3 scripts/cell_models.py $(addprefix --lef ,$(CHECKS_CELL_LEFS)) --out $@ $(CHECKS_LIBERTY)

# SLVT SHARE
SLVT_INPUT ?= $(CHECKS_PLACED_DEF)

check-slvt:
	python3 scripts/check_slvt.py $(SLVT_INPUT)

# WITHDRAWN MACRO
# The LEF list is every LEF of the layout's run-time platform copy.
WITHDRAWN_LEF_LIST := $(CHECKS_DIR)/withdrawn/layout_lefs.list
WITHDRAWN_FILES ?= $(CHECKS_SYNTH_NETLIST) $(CHECKS_PLACED_NETLIST) $(CHECKS_PLACED_DEF) $(WITHDRAWN_LEF_LIST) \
    $(filter-out $(CHECKS_PLACED_DEF) $(CHECKS_PLACED_NETLIST),$(wildcard $(LAYOUT_DIR)/*/$(TOP).def $(LAYOUT_DIR)/*/$(TOP).v)) \
    $(wildcard $(LAYOUT_DIR)/*/$(TOP).gds $(LAYOUT_DIR)/*/$(TOP).gds.gz)

check-withdrawn:
	mkdir -p $(dir $(WITHDRAWN_LEF_LIST))
	ls $(CHECKS_PLATFORM)/lef/*.lef > $(WITHDRAWN_LEF_LIST) || { rm -f $(WITHDRAWN_LEF_LIST); exit 1; }
	$(CHECKS_PYTHON) scripts/check_withdrawn.py $(WITHDRAWN_FILES)

# SCAN SHIFT
# The placed netlist by default. Given SCAN_DEF, the router writes the netlist from that DEF. Chain
# lengths come from the stitch stage's report, so a netlist whose chains differ from it fails.
SCAN_DIR := $(CHECKS_DIR)/scan
ifdef SCAN_DEF
SCAN_NETLIST ?= $(SCAN_DIR)/$(TOP).v
endif
SCAN_NETLIST ?= $(CHECKS_PLACED_NETLIST)
SCAN_CHAIN_REPORT ?= $(LAYOUT_DIR)/08_scan_stitch/scan_chains.tsv
SCAN_LEFS = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(CHECKS_PLATFORM)/lef/fakeram_256x64.lef

$(SCAN_DIR)/$(TOP).v: $(SCAN_DEF)
	$(if $(SCAN_DEF),,$(error SCAN_DEF names no DEF))
	mkdir -p $(@D)
	{ printf 'read_lef %s\n' $(SCAN_LEFS); printf 'read_def %s\nwrite_verilog %s\n' $< $@; } > $(@D)/write_netlist.tcl
	$(PNR_RUN) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

# Cells and the RAM are library files, so none of their modules becomes a top.
scan-shift: $(CHECKS_CELLS) $(SCAN_NETLIST) $(SCAN_CHAIN_REPORT)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_CHAIN_REPORT) $(SCAN_NETLIST) $(SCAN_DIR)/chain_lengths.hex
	printf '%s\n' tb/scan_shift_tb.sv '-v $(CHECKS_CELLS)' '-v $(CHECKS_RAM_MODEL)' $(SCAN_NETLIST) > $(SCAN_DIR)/files.f
	$(CHECKS_SIM) -f $(SCAN_DIR)/files.f --top scan_shift_tb +chains=$(SCAN_DIR)/chain_lengths.hex \
	    > $(SCAN_DIR)/scan_shift.log 2>&1 || { tail -20 $(SCAN_DIR)/scan_shift.log; exit 1; }
	grep -E '^scan_shift_bits|^SCAN PASS' $(SCAN_DIR)/scan_shift.log

# The same bench in Verilator, which takes about four minutes to build at this size.
scan-shift-verilator: $(CHECKS_CELLS) $(SCAN_NETLIST) $(SCAN_CHAIN_REPORT)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_CHAIN_REPORT) $(SCAN_NETLIST) $(SCAN_DIR)/chain_lengths.hex
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    --top-module scan_shift_tb -j 4 --Mdir $(SCAN_DIR)/verilator -o scan_shift \
	    tb/scan_shift_tb.sv -v $(CHECKS_CELLS) -v $(CHECKS_RAM_MODEL) $(SCAN_NETLIST) \
	    > $(SCAN_DIR)/verilator.log 2>&1 || { grep -m 5 '%Error' $(SCAN_DIR)/verilator.log; exit 1; }
	$(SCAN_DIR)/verilator/scan_shift +chains=$(SCAN_DIR)/chain_lengths.hex +verilator+rand+reset+2 \
	    > $(SCAN_DIR)/scan_shift_verilator.log 2>&1 || { tail -20 $(SCAN_DIR)/scan_shift_verilator.log; exit 1; }
	grep -E '^scan_shift_bits|^SCAN PASS' $(SCAN_DIR)/scan_shift_verilator.log

# RESET FROM UNKNOWN
# The RTL always runs, then the netlist that RESET_X_NETLIST names, by default the placed one.
RESET_X_DIR := $(CHECKS_DIR)/reset_x
RESET_X_NETLIST ?= $(CHECKS_PLACED_NETLIST)
RESET_X_LLR ?= tests/cases/short.llr.hex

define reset_x_run
	$(CHECKS_SIM) -f $(1) --top reset_x_tb +llr=$(RESET_X_LLR) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	grep -E '^reset_x_unknowns|^RESET X PASS' $(2)
endef

reset-x: $(if $(RESET_X_NETLIST),$(CHECKS_CELLS) $(RESET_X_NETLIST))
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(CHECKS_RTL) $(CHECKS_RAM_MODEL) tb/ICGx2_ASAP7_75t_L.sv tb/reset_x_tb.sv > $(RESET_X_DIR)/rtl.f
	$(call reset_x_run,$(RESET_X_DIR)/rtl.f,$(RESET_X_DIR)/rtl.log)
	$(if $(RESET_X_NETLIST),printf '%s\n' tb/reset_x_tb.sv '-v $(CHECKS_CELLS)' '-v $(CHECKS_RAM_MODEL)' $(RESET_X_NETLIST) > $(RESET_X_DIR)/netlist.f)
	$(if $(RESET_X_NETLIST),$(call reset_x_run,$(RESET_X_DIR)/netlist.f,$(RESET_X_DIR)/netlist.log))
