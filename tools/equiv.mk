# make equiv proves the last placed netlist; make equiv EQUIV_NETLIST=FILE proves another.

EQCHECK ?= eqcheck
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_BUDGET_S ?= 3600
PLACED_NETLIST ?= $(LAYOUT_DIR)/09_detail_place/$(TOP).v
EQUIV_NETLIST ?= $(PLACED_NETLIST)

# The placed netlist comes with the placed database.
$(PLACED_NETLIST): $(LAYOUT_DIR)/09_detail_place/$(TOP).odb
	test -f $@

# The layout's repair may bring SLVT cells in.
EQUIV_LIBERTY = $(filter-out %fakeram_256x64.lib,$(SYNTH_LIBERTY)) \
    $(ASAP7_LIBRARY_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $(ASAP7_LIBRARY_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBRARY_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBRARY_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBRARY_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
    $(ASAP7_LIBRARY_DIR)/fakeram_256x64.lib

# The synthesis stages guide eqcheck from the RTL to a netlist that synthesis made from it.
EQUIV_HINTS ?= $(SYNTH_DIR)/stages

EQUIV_INPUTS := $(RTL_FILES) $(EQUIV_NETLIST) tools/equiv.yaml.in tools/drop_ports.py tools/equiv.mk

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_INPUTS) FORCE
	$(call content_stamp,$(shell $(GATESYN) --version) $(shell $(EQCHECK) --version) $(EQUIV_LIBERTY) $(EQUIV_BUDGET_S) $(EQUIV_HINTS))

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder
# with its inputs one level below. The scan outputs are left out of both designs, and scan_en is held
# at 0, so scan is compared in functional mode. Where the reference holds unknown values (reads past
# the end of a table, for one), they may take any value in the netlist, as gatesyn ref advises.
$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sha256
	rm -rf $(EQUIV_DIR)/in $@
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	python3 tools/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(TOP) scan_out
	if [ -n "$(EQUIV_HINTS)" ] && [ -d $(EQUIV_HINTS) ]; then cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages; fi
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/reference.findings; \
	    then golden_x=dont_care; else golden_x=free; fi; \
	sed -e "s|@TOP@|$(TOP)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach file,$(EQUIV_LIBERTY),'$(file)'))|" \
	    -e "s|@HINTS@|$(if $(and $(EQUIV_HINTS),$(wildcard $(EQUIV_HINTS))),'in/stages')|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -i 'verdict' eqcheck.out || tail -20 eqcheck.out; \
	    if [ $$status -ne 0 ]; then echo "eqcheck exit $$status"; exit 1; fi
	touch $@

equiv: $(EQUIV_DIR)/equivalent
