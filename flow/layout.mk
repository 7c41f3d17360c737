ifndef PNR_RUN
include tools/pnr.mk
endif

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_TOP := citadelle_ldpc
LAYOUT_DIR ?= build/layout
LAYOUT_PLATFORM ?= build/platform/asap7
LAYOUT_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/$(LAYOUT_TOP).synth.v)
LAYOUT_SDC ?= constraints/flow_1200.sdc
LAYOUT_DIE_SIZE ?=
LAYOUT_VIEWER ?= openroad
export LAYOUT_DIR LAYOUT_PLATFORM LAYOUT_NETLIST LAYOUT_SDC LAYOUT_DIE_SIZE

LAYOUT_SCRIPTS := flow/common.tcl flow/settings.tcl

.PHONY: layout-platform layout-floorplan layout-place check-floorplan check-floorplan-bad layout-cts layout-global-route layout-route layout-eco layout-final layout-gds layout-views hand-off-tables spare-map spare-picture check-abstract check-spares clock-report

# TECHNOLOGY
$(LAYOUT_PLATFORM)/.ready: flow/platform.tcl
	tclsh flow/platform.tcl $(FLOW_HOME)/platforms/asap7 $(LAYOUT_PLATFORM)
	touch $@

layout-platform: $(LAYOUT_PLATFORM)/.ready

# STAGES
# Each stage writes its database, a DEF and a picture into a folder of its own. The picture of the
# power stage shows the grid, the others show the cells.
define run_stage
	mkdir -p $(@D)
	/usr/bin/time -f "%e s" -o $(@D)/wall_time.txt $(PNR_RUN) $(1) > $(@D)/stage.log 2>&1 \
	    || { tail -40 $(@D)/stage.log; exit 1; }
	QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE_SUPPLY=$(2) \
	    LAYOUT_IMAGE_DEF=$(@D)/$(LAYOUT_TOP).def LAYOUT_IMAGE=$(@D)/$(LAYOUT_TOP).png \
	    $(LAYOUT_VIEWER) -no_splash -exit -threads 4 scripts/layout_image.tcl > $(@D)/image.log 2>&1 \
	    || { tail -20 $(@D)/image.log; exit 1; }
endef

$(LAYOUT_DIR)/02_floorplan/$(LAYOUT_TOP).odb: $(LAYOUT_PLATFORM)/.ready $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(wildcard constraints/*.sdc) \
		flow/floorplan.tcl $(LAYOUT_SCRIPTS)
	$(call run_stage,flow/floorplan.tcl)

$(LAYOUT_DIR)/03_pins/$(LAYOUT_TOP).odb: $(LAYOUT_DIR)/02_floorplan/$(LAYOUT_TOP).odb flow/pins.tcl
	$(call run_stage,flow/pins.tcl)

$(LAYOUT_DIR)/04_macros/$(LAYOUT_TOP).odb: $(LAYOUT_DIR)/03_pins/$(LAYOUT_TOP).odb flow/macros.tcl
	$(call run_stage,flow/macros.tcl)

$(LAYOUT_DIR)/05_power/$(LAYOUT_TOP).odb: $(LAYOUT_DIR)/04_macros/$(LAYOUT_TOP).odb flow/power.tcl
	$(call run_stage,flow/power.tcl,1)

$(LAYOUT_DIR)/06_scan_swap/$(LAYOUT_TOP).odb: $(LAYOUT_DIR)/05_power/$(LAYOUT_TOP).odb flow/scan_swap.tcl
	$(call run_stage,flow/scan_swap.tcl)

$(LAYOUT_DIR)/06_spares/$(LAYOUT_TOP).odb: $(LAYOUT_DIR)/06_scan_swap/$(LAYOUT_TOP).odb flow/spares.tcl
	$(call run_stage,flow/spares.tcl)

$(LAYOUT_DIR)/07_global_place/$(LAYOUT_TOP).odb: $(LAYOUT_DIR)/06_spares/$(LAYOUT_TOP).odb flow/global_place.tcl
	$(call run_stage,flow/global_place.tcl)

$(LAYOUT_DIR)/08_scan_stitch/$(LAYOUT_TOP).odb: $(LAYOUT_DIR)/07_global_place/$(LAYOUT_TOP).odb flow/scan_stitch.tcl
	$(call run_stage,flow/scan_stitch.tcl)

$(LAYOUT_DIR)/09_detail_place/$(LAYOUT_TOP).odb: $(LAYOUT_DIR)/08_scan_stitch/$(LAYOUT_TOP).odb flow/detail_place.tcl
	$(call run_stage,flow/detail_place.tcl)

layout-floorplan: $(LAYOUT_DIR)/06_spares/$(LAYOUT_TOP).odb

layout-place: $(LAYOUT_DIR)/09_detail_place/$(LAYOUT_TOP).odb

# FLOORPLAN CHECK
check-floorplan: $(LAYOUT_DIR)/09_detail_place/$(LAYOUT_TOP).odb
	$(LAYOUT_VIEWER) -no_splash -exit -threads 4 scripts/check_floorplan.tcl

# PLANTED FLOORPLAN FAULTS
# The floorplan check must refuse copies of the placed design with one SRAM turned R90, another
# R270, and an LLR pin moved onto the west edge, each on its own item.
check-floorplan-bad: check-floorplan
	LAYOUT_VIEWER=$(LAYOUT_VIEWER) $(LAYOUT_VIEWER) -no_splash -exit -threads 4 scripts/check_floorplan_bad.tcl

# CLOCK TREE AND ROUTING
# These stages time SS for setup and FF for hold together, and restart from the stage before.
LATE_SCRIPTS := flow/corners.tcl

$(LAYOUT_DIR)/10_cts/$(LAYOUT_TOP).odb: $(LAYOUT_DIR)/09_detail_place/$(LAYOUT_TOP).odb flow/cts.tcl $(LATE_SCRIPTS)
	$(call run_stage,flow/cts.tcl)

layout-cts: $(LAYOUT_DIR)/10_cts/$(LAYOUT_TOP).odb

$(LAYOUT_DIR)/11_global_route/$(LAYOUT_TOP).odb: $(LAYOUT_DIR)/10_cts/$(LAYOUT_TOP).odb flow/global_route.tcl $(LATE_SCRIPTS)
	$(call run_stage,flow/global_route.tcl)

layout-global-route: $(LAYOUT_DIR)/11_global_route/$(LAYOUT_TOP).odb

$(LAYOUT_DIR)/12_detail_route/$(LAYOUT_TOP).odb: $(LAYOUT_DIR)/11_global_route/$(LAYOUT_TOP).odb flow/detail_route.tcl $(LATE_SCRIPTS)
	$(call run_stage,flow/detail_route.tcl)

layout-route: $(LAYOUT_DIR)/12_detail_route/$(LAYOUT_TOP).odb

$(LAYOUT_DIR)/13_eco/$(LAYOUT_TOP).odb: $(LAYOUT_DIR)/12_detail_route/$(LAYOUT_TOP).odb flow/eco.tcl $(LATE_SCRIPTS)
	$(call run_stage,flow/eco.tcl)

# FINAL
# Fill, the final database, DEF, netlist, SDC and SPEF, then the GDS with the cells' layouts merged.
$(LAYOUT_DIR)/final/$(LAYOUT_TOP).odb: $(LAYOUT_DIR)/13_eco/$(LAYOUT_TOP).odb flow/finish.tcl $(LATE_SCRIPTS)
	$(call run_stage,flow/finish.tcl)

$(LAYOUT_DIR)/final/$(LAYOUT_TOP).gds: $(LAYOUT_DIR)/final/$(LAYOUT_TOP).odb scripts/merge_gds.py
	$(or $(PYTHON_EXE),python3) scripts/merge_gds.py --platform $(LAYOUT_PLATFORM) \
	    --def $(LAYOUT_DIR)/final/$(LAYOUT_TOP).def --top $(LAYOUT_TOP) --out $@ \
	    > $(LAYOUT_DIR)/final/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/final/gds.log; exit 1; }

layout-eco: $(LAYOUT_DIR)/13_eco/$(LAYOUT_TOP).odb

layout-final: $(LAYOUT_DIR)/final/$(LAYOUT_TOP).odb

layout-gds: $(LAYOUT_DIR)/final/$(LAYOUT_TOP).gds

# SPARE PICTURE
# The final layout with the spare cells highlighted and a ring round each module. Selection needs
# the viewer's GUI, run offscreen.
$(LAYOUT_DIR)/final/$(LAYOUT_TOP)_spares.png: $(LAYOUT_DIR)/final/$(LAYOUT_TOP).odb scripts/layout_image.tcl \
		scripts/mark_spares.py $(LAYOUT_DOC)/spare_map.tsv
	QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE_HIGHLIGHT='spare_*' \
	    LAYOUT_IMAGE_DEF=$(LAYOUT_DIR)/final/$(LAYOUT_TOP).def LAYOUT_IMAGE=$(LAYOUT_DIR)/final/highlighted.png \
	    $(LAYOUT_VIEWER) -gui -no_splash -exit -threads 4 scripts/layout_image.tcl > $(LAYOUT_DIR)/final/spares_image.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/final/spares_image.log; exit 1; }
	python3 scripts/mark_spares.py $(LAYOUT_DIR)/final/highlighted.png $(LAYOUT_DOC)/spare_map.tsv $@ \
	    --def $(LAYOUT_DIR)/final/$(LAYOUT_TOP).def

spare-picture: $(LAYOUT_DIR)/final/$(LAYOUT_TOP)_spares.png

# HAND-OFF VIEWS
# build/views holds what the top takes: the routed database, DEF and GDS, the netlist, the LEF
# abstract, Liberty at SS and FF, SPEF at both extraction corners and the SDC of each mode. The
# timing views read a copy of the functional constraints without set_driving_cell, and each corner
# is written in a session of its own. The kit's extraction rules hold one RC corner, so the SS and
# FF SPEF carry the same parasitics, as they do in sign-off.
LAYOUT_VIEWS ?= build/views
LAYOUT_VIEW_SDC_DIR := $(LAYOUT_VIEWS)/constraints
LAYOUT_VIEW_CORNERS := SS FF
LAYOUT_VIEW_MODES := func shift func_1200 shift_1200
export LAYOUT_VIEWS

$(LAYOUT_VIEW_SDC_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(LAYOUT_VIEWS)/$(LAYOUT_TOP).lef: $(LAYOUT_DIR)/final/$(LAYOUT_TOP).odb flow/abstract.tcl
	mkdir -p $(@D)
	$(PNR_RUN) flow/abstract.tcl > $(LAYOUT_VIEWS)/abstract.log 2>&1 || { tail -20 $(LAYOUT_VIEWS)/abstract.log; exit 1; }

$(LAYOUT_VIEWS)/$(LAYOUT_TOP)_%.lib: $(LAYOUT_DIR)/final/$(LAYOUT_TOP).odb flow/timing_model.tcl $(LATE_SCRIPTS) \
		$(patsubst constraints/%,$(LAYOUT_VIEW_SDC_DIR)/%,$(wildcard constraints/*.sdc))
	mkdir -p $(@D)
	LAYOUT_VIEW_CORNER=$* LAYOUT_VIEW_SDC=$(LAYOUT_VIEW_SDC_DIR)/func.sdc \
	    $(PNR_RUN) flow/timing_model.tcl > $(LAYOUT_VIEWS)/timing_model_$*.log 2>&1 \
	    || { tail -20 $(LAYOUT_VIEWS)/timing_model_$*.log; exit 1; }

# Each mode's constraints as the timer reads them on the extracted design, with every name and the
# port budgets' reference pins written out.
$(LAYOUT_VIEWS)/$(LAYOUT_TOP)_%.sdc: $(LAYOUT_DIR)/final/$(LAYOUT_TOP).odb flow/mode_sdc.tcl $(LATE_SCRIPTS) \
		constraints/%.sdc $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	LAYOUT_VIEW_MODE=$* $(PNR_RUN) flow/mode_sdc.tcl > $(LAYOUT_VIEWS)/mode_sdc_$*.log 2>&1 \
	    || { tail -20 $(LAYOUT_VIEWS)/mode_sdc_$*.log; exit 1; }

$(LAYOUT_VIEWS)/$(LAYOUT_TOP)_%.spef: $(LAYOUT_DIR)/final/$(LAYOUT_TOP).spef
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(LAYOUT_VIEWS)/$(LAYOUT_TOP),.odb .def .gds .v): $(LAYOUT_VIEWS)/%: $(LAYOUT_DIR)/final/%
	mkdir -p $(@D)
	cp $< $@

LAYOUT_VIEW_FILES := $(addprefix $(LAYOUT_VIEWS)/$(LAYOUT_TOP),.odb .def .gds .v .lef \
    $(foreach corner,$(LAYOUT_VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(LAYOUT_VIEW_MODES),_$(mode).sdc))

layout-views: $(LAYOUT_VIEW_FILES)
	cd $(LAYOUT_VIEWS) && sha256sum $(notdir $(LAYOUT_VIEW_FILES)) > SHA256SUMS

# HAND-OFF TABLES
# The pin order and the SRAM map of each outline (doc/ for the L, doc/rectangle/ for the rectangle)
# are copies of the tables that the pin and macro stages write; sign-off holds them equal. This
# target renews the copies after a change to those stages.
LAYOUT_DOC ?= doc
hand-off-tables: $(LAYOUT_DIR)/04_macros/$(LAYOUT_TOP).odb
	mkdir -p $(LAYOUT_DOC)
	cp $(LAYOUT_DIR)/03_pins/pin_order.tsv $(LAYOUT_DOC)/pin_order.tsv
	cp $(LAYOUT_DIR)/04_macros/sram_map.tsv $(LAYOUT_DOC)/sram_map.tsv

# The spare map is the spare stage's table, renewed the same way.
spare-map: $(LAYOUT_DIR)/06_spares/$(LAYOUT_TOP).odb
	mkdir -p $(LAYOUT_DOC)
	cp $(LAYOUT_DIR)/06_spares/spare_map.tsv $(LAYOUT_DOC)/spare_map.tsv

# ABSTRACT CHECK
# Holds the LEF abstract to the final DEF and the pin order. Its own cases run in make own-cases,
# since their refusals print the messages that sign-off's planted faults look for. It has no
# prerequisites, so that it never starts the layout; a missing file fails it.
ABSTRACT_LEF ?= $(LAYOUT_VIEWS)/$(LAYOUT_TOP).lef
ABSTRACT_DEF ?= $(LAYOUT_DIR)/final/$(LAYOUT_TOP).def
ABSTRACT_PIN_ORDER ?= $(LAYOUT_DIR)/03_pins/pin_order.tsv
check-abstract:
	python3 scripts/check_abstract.py $(ABSTRACT_LEF) $(ABSTRACT_DEF) $(ABSTRACT_PIN_ORDER)

# SPARE CHECK
# Holds the spare modules of the final DEF to the spare map and the scan chains, and every
# flip-flop outside the lanes to a nearby spare. The check's own cases run first. Like the
# abstract check it has no prerequisites, so that it never starts the layout.
SPARES_DEF ?= $(LAYOUT_DIR)/final/$(LAYOUT_TOP).def
SPARES_MAP ?= $(LAYOUT_DOC)/spare_map.tsv
SPARES_CHAINS ?= $(LAYOUT_DIR)/08_scan_stitch/scan_chains.tsv
SPARES_ECO ?=
check-spares:
	sh tests/cases/spares/run.sh
	python3 scripts/check_spares.py $(SPARES_DEF) $(SPARES_MAP) $(SPARES_CHAINS) $(if $(SPARES_ECO),--eco $(SPARES_ECO))

$(addprefix $(LAYOUT_DIR)/final/$(LAYOUT_TOP),.v .sdc .spef .def): $(LAYOUT_DIR)/final/$(LAYOUT_TOP).odb ;

# CLOCK REPORT
# Insertion delay and skew of each clock at SS on the routed design, for the specification.
$(LAYOUT_DIR)/final/clock_report.txt: $(LAYOUT_DIR)/final/$(LAYOUT_TOP).odb scripts/clock_report.tcl $(LATE_SCRIPTS)
	$(PNR_RUN) scripts/clock_report.tcl > $(LAYOUT_DIR)/final/clock_report.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/final/clock_report.log; exit 1; }

clock-report: $(LAYOUT_DIR)/final/clock_report.txt

# PATH CLASSES
# The worst path of every endpoint within PATH_CLASS_WINDOW_PS of failing, sorted into the design's
# classes, at one stage (make path-classes PATH_CLASS_STAGE=09_detail_place).
PATH_CLASS_STAGE ?= 11_global_route
PATH_CLASS_WINDOW_PS ?= 60
PATH_CLASS_DIR := $(LAYOUT_DIR)/path_classes
.PHONY: path-classes
path-classes:
	mkdir -p $(PATH_CLASS_DIR)
	PATH_CLASS_STAGE=$(PATH_CLASS_STAGE) PATH_CLASS_WINDOW_PS=$(PATH_CLASS_WINDOW_PS) \
	    PATH_CLASS_OUT=$(PATH_CLASS_DIR)/$(PATH_CLASS_STAGE).tsv \
	    $(PNR_RUN) flow/path_classes.tcl > $(PATH_CLASS_DIR)/$(PATH_CLASS_STAGE).log 2>&1 \
	    || { tail -20 $(PATH_CLASS_DIR)/$(PATH_CLASS_STAGE).log; exit 1; }
	python3 scripts/path_classes.py $(PATH_CLASS_DIR)/$(PATH_CLASS_STAGE).tsv | tee $(PATH_CLASS_DIR)/$(PATH_CLASS_STAGE).txt
