# ECO 2 LAYOUT
# A change in metal alone on release 2.2's routed database: spare cells take the new logic, only the
# changed nets are routed, and every base layer stays. The release's database goes by its absolute
# path, so that make takes it as a plain file and never runs the release's stages for it.
ECO2_LAYOUT := $(BUILD)/eco2/layout
ECO2_START_DB ?= $(abspath $(LAYOUT_DIR)/final/$(LAYOUT_TOP).odb)
ECO2_START_DEF ?= $(abspath $(LAYOUT_DIR)/final/$(LAYOUT_TOP).def)
ECO2_FINAL := $(ECO2_LAYOUT)/final
ECO2_VIEWS := $(BUILD)/eco2/views
ECO2_TECH_LEF := $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef

.PHONY: eco2-edit eco2-layout eco2-gds eco2-views eco2-clock-report eco2-spares

define eco2_stage
	mkdir -p $(@D)
	LAYOUT_DIR=$(ECO2_LAYOUT) ECO2_START_DB=$(ECO2_START_DB) \
	    /usr/bin/time -f "%e s" -o $(@D)/wall_time.txt $(PNR_RUN) $(1) > $(@D)/stage.log 2>&1 \
	    || { tail -40 $(@D)/stage.log; exit 1; }
endef

# EDIT AND ROUTING
# The edit connects the spares; the scratch design then holds every other net as special wiring
# and routes the changed nets. Where the router cannot reach a spare's pin without moving held
# wiring, it refuses that spare and the edit chooses again, up to ECO2_ATTEMPTS times. The changed
# nets' new wiring is spliced into the edited DEF.
ECO2_ATTEMPTS := 5
ECO2_EDIT := $(ECO2_LAYOUT)/01_edit
ECO2_ROUTE := $(ECO2_LAYOUT)/02_route
ECO2_RUN = LAYOUT_DIR=$(ECO2_LAYOUT) ECO2_START_DB=$(ECO2_START_DB) $(PNR_RUN)

$(ECO2_ROUTE)/$(LAYOUT_TOP).def: $(ECO2_START_DB) flow/eco2_edit.tcl flow/eco2_route.tcl scripts/eco2_route_def.py \
		$(LAYOUT_SCRIPTS) $(LATE_SCRIPTS)
	rm -rf $(ECO2_EDIT) $(ECO2_ROUTE)
	mkdir -p $(ECO2_EDIT) $(ECO2_ROUTE)
	touch $(ECO2_ROUTE)/refused_spares.txt
	for attempt in $$(seq $(ECO2_ATTEMPTS)); do \
	    $(ECO2_RUN) flow/eco2_edit.tcl > $(ECO2_EDIT)/stage.log 2>&1 || { tail -40 $(ECO2_EDIT)/stage.log; exit 1; }; \
	    grep -E '^(clean term enters|changed nets|refused spares)' $(ECO2_EDIT)/stage.log; \
	    python3 scripts/eco2_route_def.py hold $(ECO2_EDIT)/$(LAYOUT_TOP).def $(ECO2_EDIT)/changed_nets.txt \
	        $(ECO2_TECH_LEF) $(ECO2_ROUTE)/held.def || exit 1; \
	    refused=$$(wc -l < $(ECO2_ROUTE)/refused_spares.txt); \
	    if $(ECO2_RUN) flow/eco2_route.tcl > $(ECO2_ROUTE)/stage.log 2>&1; then break; fi; \
	    grep -E '^(router violations|refused)' $(ECO2_ROUTE)/stage.log; \
	    if [ $$(wc -l < $(ECO2_ROUTE)/refused_spares.txt) -le $$refused ] || [ $$attempt = $(ECO2_ATTEMPTS) ]; then \
	        tail -40 $(ECO2_ROUTE)/stage.log; exit 1; fi; \
	done
	grep -E '^router violations' $(ECO2_ROUTE)/stage.log
	python3 scripts/eco2_route_def.py splice $(ECO2_EDIT)/$(LAYOUT_TOP).def $(ECO2_ROUTE)/routed.def \
	    $(ECO2_EDIT)/changed_nets.txt $@ --nets-out $(ECO2_ROUTE)/routed_nets.def
	rm -f $(ECO2_ROUTE)/held.def $(ECO2_ROUTE)/routed.def

$(addprefix $(ECO2_EDIT)/,$(LAYOUT_TOP).odb $(LAYOUT_TOP).def $(LAYOUT_TOP).v eco2_spares.tsv changed_nets.txt): \
    $(ECO2_ROUTE)/$(LAYOUT_TOP).def ;

eco2-edit: $(ECO2_ROUTE)/$(LAYOUT_TOP).def

# FINAL
# The edited database with the changed nets' new wiring, its DEF, netlist, SPEF and SDC, the timing
# reports, and the GDS with the cells' layouts merged.
$(ECO2_ROUTE)/routed_nets.def: $(ECO2_ROUTE)/$(LAYOUT_TOP).def ;

$(ECO2_FINAL)/$(LAYOUT_TOP).odb: $(ECO2_ROUTE)/$(LAYOUT_TOP).def $(ECO2_ROUTE)/routed_nets.def flow/eco2_finish.tcl
	$(call eco2_stage,flow/eco2_finish.tcl)

$(addprefix $(ECO2_FINAL)/$(LAYOUT_TOP),.v .sdc .spef .def): $(ECO2_FINAL)/$(LAYOUT_TOP).odb ;

$(ECO2_FINAL)/$(LAYOUT_TOP).gds: $(ECO2_FINAL)/$(LAYOUT_TOP).odb scripts/merge_gds.py
	$(or $(PYTHON_EXE),python3) scripts/merge_gds.py --platform $(LAYOUT_PLATFORM) \
	    --def $(ECO2_FINAL)/$(LAYOUT_TOP).def --top $(LAYOUT_TOP) --out $@ \
	    > $(ECO2_FINAL)/gds.log 2>&1 || { tail -20 $(ECO2_FINAL)/gds.log; exit 1; }

eco2-layout: $(ECO2_FINAL)/$(LAYOUT_TOP).odb

eco2-gds: $(ECO2_FINAL)/$(LAYOUT_TOP).gds

# HAND-OFF VIEWS AND CLOCK REPORT
# The release's view and report rules, on the ECO's final database.
ECO2_FINAL_FILES := $(addprefix $(ECO2_FINAL)/$(LAYOUT_TOP),.odb .def .v .gds .spef .sdc)

$(ECO2_VIEWS)/SHA256SUMS: $(ECO2_FINAL_FILES) flow/abstract.tcl flow/timing_model.tcl flow/mode_sdc.tcl $(LATE_SCRIPTS) \
		$(wildcard constraints/*.sdc)
	rm -rf $(ECO2_VIEWS)
	$(MAKE) layout-views LAYOUT_DIR=$(ECO2_LAYOUT) LAYOUT_VIEWS=$(ECO2_VIEWS) $(addprefix -o ,$(ECO2_FINAL_FILES))

eco2-views: $(ECO2_VIEWS)/SHA256SUMS

# The sub-make takes the final database as given, so the report goes first and is always written anew.
eco2-clock-report: $(ECO2_FINAL)/$(LAYOUT_TOP).odb
	rm -f $(ECO2_FINAL)/clock_report.txt
	$(MAKE) clock-report LAYOUT_DIR=$(ECO2_LAYOUT) -o $(ECO2_FINAL)/$(LAYOUT_TOP).odb

# The table of used spares in doc/ is a copy of the one that the edit writes; sign-off holds them equal.
eco2-spares: $(ECO2_ROUTE)/$(LAYOUT_TOP).def
	cp $(ECO2_EDIT)/eco2_spares.tsv doc/eco2_spares.tsv

# PICTURE
# The ECO's layout with the used spares highlighted and a ring round each module that gave one.
$(ECO2_FINAL)/$(LAYOUT_TOP)_eco2.png: $(ECO2_FINAL)/$(LAYOUT_TOP).odb scripts/layout_image.tcl scripts/mark_spares.py \
		doc/spare_map.tsv
	awk -F'\t' 'NR == FNR { if ($$3 ~ /^spare_/) used[$$1] = 1; next } /^#/ || $$1 == "instance" || ($$1 in used)' \
	    $(ECO2_EDIT)/eco2_spares.tsv doc/spare_map.tsv > $(ECO2_FINAL)/used_spares.tsv
	QT_QPA_PLATFORM=offscreen \
	    LAYOUT_IMAGE_HIGHLIGHT="$$(awk -F'\t' 'NR > 2 { print $$1 }' $(ECO2_FINAL)/used_spares.tsv | tr '\n' ' ')" \
	    LAYOUT_IMAGE_DEF=$(ECO2_FINAL)/$(LAYOUT_TOP).def LAYOUT_IMAGE=$(ECO2_FINAL)/highlighted.png \
	    $(LAYOUT_VIEWER) -gui -no_splash -exit -threads 4 scripts/layout_image.tcl > $(ECO2_FINAL)/image.log 2>&1 \
	    || { tail -20 $(ECO2_FINAL)/image.log; exit 1; }
	python3 scripts/mark_spares.py $(ECO2_FINAL)/highlighted.png $(ECO2_FINAL)/used_spares.tsv $@ \
	    --def $(ECO2_FINAL)/$(LAYOUT_TOP).def

eco2-picture: $(ECO2_FINAL)/$(LAYOUT_TOP)_eco2.png

# OWN CHECKS ON THE ECO
# The release's checks with the ECO's files. The reset check runs the patched RTL; the scan chains
# are release 2.2's, which the change leaves alone.
ECO2_SCAN_NETLIST ?= $(ECO2_FINAL)/$(LAYOUT_TOP).v
ECO2_RESET_X_NETLIST ?= $(ECO2_FINAL)/$(LAYOUT_TOP).v

.PHONY: eco2-scan-shift eco2-reset-x eco2-check-abstract eco2-check-spares eco2-check-withdrawn eco2-mask-list

eco2-scan-shift:
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO2_SCAN_NETLIST) SCAN_DIR=$(BUILD)/eco2/checks/scan -o $(ECO2_SCAN_NETLIST)

eco2-reset-x: $(ECO2_DESIGN)
	$(MAKE) reset-x CHECKS_DESIGN=$(ECO2_DESIGN) RESET_X_NETLIST=$(ECO2_RESET_X_NETLIST) \
	    RESET_X_DIR=$(BUILD)/eco2/checks/reset_x $(if $(ECO2_RESET_X_NETLIST),-o $(ECO2_RESET_X_NETLIST))

eco2-check-abstract:
	$(MAKE) check-abstract ABSTRACT_LEF=$(ECO2_VIEWS)/$(LAYOUT_TOP).lef ABSTRACT_DEF=$(ECO2_FINAL)/$(LAYOUT_TOP).def

eco2-check-spares:
	$(MAKE) check-spares SPARES_DEF=$(ECO2_FINAL)/$(LAYOUT_TOP).def SPARES_ECO=doc/eco2_spares.tsv

eco2-check-withdrawn:
	$(MAKE) check-withdrawn WITHDRAWN_FILES="$(ECO2_SYNTH_NETLIST) $(ECO2_FINAL)/$(LAYOUT_TOP).v \
	    $(ECO2_FINAL)/$(LAYOUT_TOP).def $(ECO2_FINAL)/$(LAYOUT_TOP).gds $(ECO2_VIEWS)/$(LAYOUT_TOP).lef $(WITHDRAWN_LEF_LIST)"

# MASK LIST
# Release 2.2's GDS against release 2.3's, layer by layer, for the hand-off. A report only: whether
# the base layers stayed is sign-off's frozen verdict.
eco2-mask-list: $(ECO2_FINAL)/$(LAYOUT_TOP).gds
	$(or $(PYTHON_EXE),python3) scripts/mask_list.py $(LAYOUT_DIR)/final/$(LAYOUT_TOP).gds $< \
	    --out $(BUILD)/eco2/mask_list.tsv | tee $(BUILD)/eco2/mask_list.txt
