ifndef PNR_RUN
include tools/pnr.mk
endif

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_TOP := citadelle_ldpc
LAYOUT_DIR ?= build/layout
LAYOUT_PLATFORM ?= build/platform/asap7
LAYOUT_NETLIST ?= build/synth/$(LAYOUT_TOP).synth.v
LAYOUT_SDC ?= constraints/flow.sdc
LAYOUT_DIE_SIZE ?=
LAYOUT_VIEWER ?= openroad
export LAYOUT_DIR LAYOUT_PLATFORM LAYOUT_NETLIST LAYOUT_SDC LAYOUT_DIE_SIZE

LAYOUT_SCRIPTS := flow/common.tcl flow/settings.tcl

.PHONY: layout-platform layout-floorplan layout-place check-floorplan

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

$(LAYOUT_DIR)/07_global_place/$(LAYOUT_TOP).odb: $(LAYOUT_DIR)/06_scan_swap/$(LAYOUT_TOP).odb flow/global_place.tcl
	$(call run_stage,flow/global_place.tcl)

$(LAYOUT_DIR)/08_scan_stitch/$(LAYOUT_TOP).odb: $(LAYOUT_DIR)/07_global_place/$(LAYOUT_TOP).odb flow/scan_stitch.tcl
	$(call run_stage,flow/scan_stitch.tcl)

$(LAYOUT_DIR)/09_detail_place/$(LAYOUT_TOP).odb: $(LAYOUT_DIR)/08_scan_stitch/$(LAYOUT_TOP).odb flow/detail_place.tcl
	$(call run_stage,flow/detail_place.tcl)

layout-floorplan: $(LAYOUT_DIR)/06_scan_swap/$(LAYOUT_TOP).odb

layout-place: $(LAYOUT_DIR)/09_detail_place/$(LAYOUT_TOP).odb

# FLOORPLAN CHECK
check-floorplan: $(LAYOUT_DIR)/09_detail_place/$(LAYOUT_TOP).odb
	$(LAYOUT_VIEWER) -no_splash -exit -threads 4 scripts/check_floorplan.tcl
