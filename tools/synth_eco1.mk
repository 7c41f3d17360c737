# ECO 1 SYNTHESIS
# The patched copy goes through the release's synthesis script, libraries and constraints into a
# folder of its own. The ECO's layout script copies the changed registers' cones from this netlist.
ECO1_SYNTH_DIR := $(BUILD)/eco1/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/$(TOP).synth.v

.PHONY: eco1-synth

$(ECO1_SYNTH_DIR)/inputs.sha256: $(ECO1_RTL_FILES) $(SYNTH_SDC) constraints/common.sdc constraints/ports.sdc \
		/opt/signoff/sdc.tcl tools/synth.tcl tools/synth_eco1.mk FORCE
	$(call content_stamp,$(shell $(GATESYN) --version) $(SYNTH_LIBERTY))

$(ECO1_SYNTH_DIR)/synth.done: $(ECO1_SYNTH_DIR)/inputs.sha256
	SYNTH_OUT=$(ECO1_SYNTH_DIR) SYNTH_NETLIST=$(ECO1_SYNTH_DIR)/fresh.synth.v SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SYNTH_SDC) \
	    SYNTH_LIBERTY="$(strip $(SYNTH_LIBERTY))" SYNTH_FILES="$(ECO1_RTL_FILES)" \
	    $(GATESYN) tools/synth.tcl > $(ECO1_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	if cmp -s $(ECO1_SYNTH_DIR)/fresh.synth.v $(ECO1_SYNTH_NETLIST); then rm $(ECO1_SYNTH_DIR)/fresh.synth.v; \
	    else mv $(ECO1_SYNTH_DIR)/fresh.synth.v $(ECO1_SYNTH_NETLIST); fi
	grep -E '^(cells|registers|area|worst slack)' $(ECO1_SYNTH_DIR)/results.txt
	touch $@

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/synth.done
	test -f $@

eco1-synth: $(ECO1_SYNTH_NETLIST)
