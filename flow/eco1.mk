# INPUTS
# Release inputs go by their absolute paths, so that make takes them as plain files and never runs
# the release's own stages for them. A dry run takes the release netlist as the patched one, with
# ECO1_TRIAL_NEW and ECO1_TRIAL_CHANGED naming registers to treat as new or changed, and another
# ECO1_LAYOUT_DIR.
ECO1_LAYOUT_DIR ?= $(BUILD)/eco1/layout
ECO1_START_DB ?= $(abspath $(LAYOUT_DIR)/final/$(LAYOUT_TOP).odb)
ECO1_START_NETLIST ?= $(abspath $(LAYOUT_DIR)/final/$(LAYOUT_TOP).v)
ECO1_RELEASE_NETLIST ?= $(abspath $(BUILD)/synth/$(TOP).synth.v)
ECO1_RELEASE_REGISTERS ?= $(abspath $(BUILD)/synth/registers.tsv)
ECO1_PATCHED_NETLIST ?= $(or $(ECO1_SYNTH_NETLIST),$(BUILD)/eco1/synth/$(TOP).synth.v)
ECO1_PATCHED_REGISTERS ?= $(dir $(ECO1_PATCHED_NETLIST))registers.tsv
ECO1_RELEASE_CHAINS ?= $(abspath $(LAYOUT_DIR)/08_scan_stitch/scan_chains.tsv)
ECO1_RELEASE_SINKS ?= $(abspath $(LAYOUT_DIR)/final/clock_sinks.tsv)
ECO1_TRIAL_NEW ?=
ECO1_TRIAL_CHANGED ?=
ECO1_LIBERTY = $(sort $(wildcard $(foreach flavour,RVT LVT SLVT,\
    $(LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))) \
    $(LAYOUT_PLATFORM)/lib/NLDM/fakeram_256x64.lib

ECO1_SCRIPTS := flow/eco1_common.tcl $(LAYOUT_SCRIPTS) $(LATE_SCRIPTS)
ECO1_ODB = $(ECO1_LAYOUT_DIR)/$(1)/$(LAYOUT_TOP).odb
ECO1_LAYOUT_FINAL := $(ECO1_LAYOUT_DIR)/final

.PHONY: eco1-layout eco1-gds eco1-clock-report eco1-image

# STEPS
# Each step writes a database, a DEF and a log into a folder of its own and restarts from the step
# before.
define eco1_stage
	mkdir -p $(@D)
	LAYOUT_DIR=$(ECO1_LAYOUT_DIR) ECO1_START_DB=$(ECO1_START_DB) ECO1_RELEASE_CHAINS=$(ECO1_RELEASE_CHAINS) \
	    ECO1_RELEASE_SINKS=$(ECO1_RELEASE_SINKS) \
	    /usr/bin/time -f "%e s" -o $(@D)/wall_time.txt $(PNR_RUN) $(1) > $(@D)/stage.log 2>&1 \
	    || { tail -40 $(@D)/stage.log; exit 1; }
endef

# NETLIST CHANGE
$(call ECO1_ODB,01_netlist): $(ECO1_START_DB) $(ECO1_START_NETLIST) $(ECO1_RELEASE_NETLIST) $(ECO1_RELEASE_REGISTERS) \
		$(ECO1_PATCHED_NETLIST) $(ECO1_PATCHED_REGISTERS) scripts/eco1_netlist.py flow/eco1_netlist.tcl $(ECO1_SCRIPTS)
	mkdir -p $(@D)
	python3 scripts/eco1_netlist.py --release $(ECO1_RELEASE_NETLIST) --release-registers $(ECO1_RELEASE_REGISTERS) \
	    --patched $(ECO1_PATCHED_NETLIST) --patched-registers $(ECO1_PATCHED_REGISTERS) \
	    --database-netlist $(ECO1_START_NETLIST) --liberty $(ECO1_LIBERTY) --out $(@D) \
	    $(if $(ECO1_TRIAL_NEW),--trial-new '$(ECO1_TRIAL_NEW)') $(if $(ECO1_TRIAL_CHANGED),--trial-changed '$(ECO1_TRIAL_CHANGED)') \
	    > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	$(call eco1_stage,flow/eco1_netlist.tcl)

# PLACEMENT
$(call ECO1_ODB,02_place): $(call ECO1_ODB,01_netlist) flow/eco1_place.tcl
	$(call eco1_stage,flow/eco1_place.tcl)

# SCAN
$(call ECO1_ODB,03_scan): $(call ECO1_ODB,02_place) $(ECO1_RELEASE_CHAINS) flow/eco1_scan.tcl
	$(call eco1_stage,flow/eco1_scan.tcl)

# The chain report of the ECO, in the release's format, for the scan shift simulation.
$(ECO1_LAYOUT_DIR)/scan_chains.tsv: $(call ECO1_ODB,03_scan)
	cp $(ECO1_LAYOUT_DIR)/03_scan/scan_chains.tsv $@

# CLOCK
$(call ECO1_ODB,04_clock): $(call ECO1_ODB,03_scan) $(ECO1_RELEASE_SINKS) flow/eco1_clock.tcl
	$(call eco1_stage,flow/eco1_clock.tcl)

# ROUTING
$(call ECO1_ODB,05_route): $(call ECO1_ODB,04_clock) flow/eco1_route.tcl
	$(call eco1_stage,flow/eco1_route.tcl)

# TIMING
$(call ECO1_ODB,06_timing): $(call ECO1_ODB,05_route) flow/eco1_timing.tcl
	$(call eco1_stage,flow/eco1_timing.tcl)

# FINAL
# Fill, the final database, DEF, netlist, SPEF and SDC, the pictures with the new cells marked, and
# each mode's slack on the extracted design. The highlight needs the viewer's GUI, run off screen.
$(ECO1_LAYOUT_FINAL)/$(LAYOUT_TOP).odb: $(call ECO1_ODB,06_timing) flow/eco1_finish.tcl
	$(call eco1_stage,flow/eco1_finish.tcl)

$(addprefix $(ECO1_LAYOUT_FINAL)/$(LAYOUT_TOP),.v .sdc .spef .def): $(ECO1_LAYOUT_FINAL)/$(LAYOUT_TOP).odb ;

$(ECO1_LAYOUT_FINAL)/$(LAYOUT_TOP).png: $(ECO1_LAYOUT_FINAL)/$(LAYOUT_TOP).def flow/eco1_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_DIR=$(ECO1_LAYOUT_DIR) \
	    timeout 600 $(LAYOUT_VIEWER) -gui -no_splash -threads 4 flow/eco1_image.tcl > $(ECO1_LAYOUT_FINAL)/image.log 2>&1 \
	    || { tail -20 $(ECO1_LAYOUT_FINAL)/image.log; exit 1; }

# MODES
# The clock gate's Liberty drops its clock arc while SE is held at 1, so the modes are timed with
# copies that keep it, as the constraint check does.
ECO1_SEQ_LIBERTY := $(notdir $(wildcard $(LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*_[SF][SF]_nldm_2*.lib))
ECO1_LIBERTY_COPIES := $(ECO1_LAYOUT_DIR)/liberty

$(ECO1_LIBERTY_COPIES)/%.lib: $(LAYOUT_PLATFORM)/lib/NLDM/%.lib
	mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

$(ECO1_LAYOUT_FINAL)/mode_%.txt: $(ECO1_LAYOUT_FINAL)/$(LAYOUT_TOP).odb flow/eco1_modes.tcl $(LAYOUT_SCRIPTS) $(LATE_SCRIPTS) \
		constraints/%.sdc $(addprefix $(ECO1_LIBERTY_COPIES)/,$(ECO1_SEQ_LIBERTY))
	rm -f $@
	LAYOUT_DIR=$(ECO1_LAYOUT_DIR) ECO1_MODE=$* ECO1_MODES_LIBERTY=$(ECO1_LIBERTY_COPIES) ECO1_MODES_OUT=$@.part \
	    $(PNR_RUN) flow/eco1_modes.tcl > $(ECO1_LAYOUT_FINAL)/mode_$*.log 2>&1 || { tail -20 $(ECO1_LAYOUT_FINAL)/mode_$*.log; exit 1; }
	mv $@.part $@

$(ECO1_LAYOUT_FINAL)/modes.txt: $(ECO1_LAYOUT_FINAL)/mode_func.txt $(ECO1_LAYOUT_FINAL)/mode_shift.txt
	cat $^ > $@

# The final netlist against the patched one, endpoint by endpoint, by simulation on a common boundary.
$(ECO1_LAYOUT_FINAL)/compare.txt: $(ECO1_LAYOUT_FINAL)/$(LAYOUT_TOP).v $(ECO1_PATCHED_NETLIST) $(ECO1_PATCHED_REGISTERS) \
		$(ECO1_RELEASE_REGISTERS) scripts/eco1_compare.py scripts/eco1_netlist.py
	rm -f $@
	python3 scripts/eco1_compare.py --golden $(ECO1_PATCHED_NETLIST) --golden-registers $(ECO1_PATCHED_REGISTERS) \
	    --revised $< --revised-registers $(ECO1_RELEASE_REGISTERS) $(ECO1_PATCHED_REGISTERS) \
	    --liberty $(ECO1_LIBERTY) > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

eco1-layout: $(ECO1_LAYOUT_FINAL)/$(LAYOUT_TOP).def $(ECO1_LAYOUT_FINAL)/$(LAYOUT_TOP).png $(ECO1_LAYOUT_FINAL)/modes.txt \
    $(ECO1_LAYOUT_DIR)/scan_chains.tsv $(ECO1_LAYOUT_FINAL)/compare.txt

eco1-image: $(ECO1_LAYOUT_FINAL)/$(LAYOUT_TOP).png

# GDS
$(ECO1_LAYOUT_FINAL)/$(LAYOUT_TOP).gds: $(ECO1_LAYOUT_FINAL)/$(LAYOUT_TOP).odb scripts/merge_gds.py
	$(or $(PYTHON_EXE),python3) scripts/merge_gds.py --platform $(LAYOUT_PLATFORM) \
	    --def $(ECO1_LAYOUT_FINAL)/$(LAYOUT_TOP).def --top $(LAYOUT_TOP) --out $@ \
	    > $(ECO1_LAYOUT_FINAL)/gds.log 2>&1 || { tail -20 $(ECO1_LAYOUT_FINAL)/gds.log; exit 1; }

eco1-gds: $(ECO1_LAYOUT_FINAL)/$(LAYOUT_TOP).gds

# CLOCK REPORT
# The flow's report on the ECO's routed design, then each new flop's arrival against the tree.
$(ECO1_LAYOUT_FINAL)/clock_report.txt: $(ECO1_LAYOUT_FINAL)/$(LAYOUT_TOP).odb scripts/clock_report.tcl $(LATE_SCRIPTS)
	LAYOUT_DIR=$(ECO1_LAYOUT_DIR) $(PNR_RUN) scripts/clock_report.tcl > $(ECO1_LAYOUT_FINAL)/clock_report.log 2>&1 \
	    || { tail -20 $(ECO1_LAYOUT_FINAL)/clock_report.log; exit 1; }

$(ECO1_LAYOUT_FINAL)/new_flop_clock.txt: $(ECO1_LAYOUT_FINAL)/clock_report.txt $(ECO1_RELEASE_SINKS) scripts/eco1_clock_skew.py
	rm -f $@
	python3 scripts/eco1_clock_skew.py $(ECO1_LAYOUT_FINAL)/clock_sinks.tsv $(ECO1_LAYOUT_DIR)/04_clock/clock_branches.tsv \
	    --release-sinks $(ECO1_RELEASE_SINKS) \
	    --max-skew $(shell sed -n 's/^set clock_max_skew \([0-9.]*\).*/\1/p' flow/settings.tcl) > $@.part \
	    || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

eco1-clock-report: $(ECO1_LAYOUT_FINAL)/new_flop_clock.txt
