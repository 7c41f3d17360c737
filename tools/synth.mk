GATESYN ?= gatesyn
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v
SYNTH_SDC := constraints/func_1200.sdc

# SS corner, LVT then RVT, with the SRAM's Liberty last because the first library sets the units.
# SLVT is left to timing repair in the layout, which must keep it to at most 32% of the cells.
ASAP7_LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBERTY := $(foreach vt,LVT RVT,\
    $(ASAP7_LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(ASAP7_LIBRARY_DIR)/fakeram_256x64.lib

SYNTH_INPUTS := $(RTL_FILES) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl \
    tools/synth.tcl tools/synth.mk

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$(shell $(GATESYN) --version) $(SYNTH_LIBERTY))

# The netlist is replaced only when its content changes, so the layout's stages, which go by
# dates, are not redone after a synthesis that gave the same netlist.
$(SYNTH_DIR)/synth.done: $(SYNTH_DIR)/inputs.sha256
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_NETLIST=$(SYNTH_DIR)/fresh.synth.v SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SYNTH_SDC) \
	    SYNTH_LIBERTY="$(strip $(SYNTH_LIBERTY))" SYNTH_FILES="$(RTL_FILES)" \
	    $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	if cmp -s $(SYNTH_DIR)/fresh.synth.v $(SYNTH_NETLIST); then rm $(SYNTH_DIR)/fresh.synth.v; \
	    else mv $(SYNTH_DIR)/fresh.synth.v $(SYNTH_NETLIST); fi
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.txt
	grep -E '^Note: \[FLOW-04[0-2]\]' $(SYNTH_DIR)/synth.log
	touch $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.done
	test -f $@

synth: $(SYNTH_NETLIST)
